`timescale 1ns/1ps

module tb_echo_canceller;

  // SIZES AND CODES
  localparam int HIST = 131072;           // cycles of port history
  localparam int HMASK = HIST - 1;
  localparam int MAXV = 4096;             // coefficient set versions
  localparam int SETTLE = 64;             // cycles for a new set to reach the DAC after its cause
  localparam int LAG = 16384;             // checker delay, so that a swapped set can be read back first
  localparam int BYTE_TIMEOUT = 4000;     // clk_mgmt cycles per byte
  localparam real REQUEST_TIMEOUT_NS = 100000.0;
  localparam int MAX_STREAM = 8192;
  localparam int WINDOWS = 128;
  localparam int WINDOW_LOG = 12;
  localparam longint NEVER = 64'sd1 << 60;
  localparam real NEVER_NS = 1.0e15;

  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_BAD_COMMAND = 8'h01;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h02;
  localparam logic [7:0] ST_RESET = 8'h03;
  localparam logic [7:0] ST_BUSY = 8'h04;
  localparam logic [7:0] ST_DENIED = 8'h05;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_TIMER = 16'h0001;
  localparam logic [15:0] A_GAIN = 16'h0002;
  localparam int R_CTRL = 0;
  localparam int R_ALIGN = 1;
  localparam int R_SHIFT = 2;
  localparam int R_SELECT = 3;
  localparam int R_COMMIT = 4;
  localparam int R_STATUS = 5;
  localparam int R_SWAP_COUNT = 6;
  localparam int R_SWAP_TIME = 7;
  localparam int R_SAT0 = 8;
  localparam int R_SAT1 = 9;
  localparam int R_PENDING = 10;
  localparam int R_LAST_BLOCK = 11;

  // PORTS
  logic clk_smp = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_mgmt_n = 1'b1;
  logic [19:0] dn_adc_data = '0;
  logic [19:0] up_adc_data = '0;
  wire [19:0] dn_dac_data;
  wire [19:0] up_dac_data;
  logic [3:0] agc_gain = '0;
  logic [7:0] cfg_rx_data = '0;
  logic cfg_rx_valid = 1'b0;
  wire cfg_rx_ready;
  wire [7:0] cfg_tx_data;
  wire cfg_tx_valid;
  logic cfg_tx_ready = 1'b0;
  wire [7:0] scan_out;

  echo_canceller dut (
    .clk_smp(clk_smp),
    .clk_mgmt(clk_mgmt),
    .rst_smp_n(rst_smp_n),
    .rst_mgmt_n(rst_mgmt_n),
    .dn_adc_data(dn_adc_data),
    .dn_dac_data(dn_dac_data),
    .up_adc_data(up_adc_data),
    .up_dac_data(up_dac_data),
    .agc_gain(agc_gain),
    .cfg_rx_data(cfg_rx_data),
    .cfg_rx_valid(cfg_rx_valid),
    .cfg_rx_ready(cfg_rx_ready),
    .cfg_tx_data(cfg_tx_data),
    .cfg_tx_valid(cfg_tx_valid),
    .cfg_tx_ready(cfg_tx_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns = 7.142;
  int half_ps = 3571;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    half_ps = $rtoi(period_ns * 500.0 + 0.5);
    forever begin
      #(half_ps / 1000.0);
      clk_smp = ~clk_smp;
    end
  end

  // clk_mgmt starts at an unrelated phase, so the two clocks drift against each other
  initial begin
    #13.3;
    forever begin
      clk_mgmt = ~clk_mgmt;
      #20.0;
    end
  end

  // FAILURE
  bit failed = 1'b0;

  function automatic void fail(string why);
    if (!failed) $display("BENCH FAIL %s", why);
    failed = 1'b1;
    $finish;
  endfunction

  // PSEUDO-RANDOM SOURCES
  // Own generators keep the stimulus fixed whatever seeds the simulator is given.
  int unsigned seed_smp = 32'h2545_f491;
  int unsigned seed_host = 32'h9e37_79b9;

  function automatic int unsigned next_smp();
    seed_smp = seed_smp ^ (seed_smp << 13);
    seed_smp = seed_smp ^ (seed_smp >> 17);
    seed_smp = seed_smp ^ (seed_smp << 5);
    return seed_smp;
  endfunction

  function automatic int unsigned next_host();
    seed_host = seed_host ^ (seed_host << 13);
    seed_host = seed_host ^ (seed_host >> 17);
    seed_host = seed_host ^ (seed_host << 5);
    return seed_host;
  endfunction

  function automatic int uniform_smp(int low, int high);
    return low + int'(next_smp() % 32'(high - low + 1));
  endfunction

  function automatic int uniform_host(int low, int high);
    return low + int'(next_host() % 32'(high - low + 1));
  endfunction

  // ARITHMETIC
  function automatic int sat10(longint value);
    if (value > 511) return 511;
    if (value < -512) return -512;
    return int'(value);
  endfunction

  function automatic longint sat24(longint value);
    if (value > 8388607) return 8388607;
    if (value < -8388608) return -8388608;
    return value;
  endfunction

  function automatic int half_of(int word, int phase);
    logic [9:0] sample;
    sample = (phase != 0) ? word[19:10] : word[9:0];
    return int'($signed(sample));
  endfunction

  function automatic int pack(int early, int late);
    return (early & 32'h3ff) | ((late & 32'h3ff) << 10);
  endfunction

  function automatic int coef_of(int state);
    logic [9:0] c;
    c = state[23:14];
    return int'($signed(c));
  endfunction

  function automatic int state_of(logic [47:0] word);
    return int'($signed(word[23:0]));
  endfunction

  function automatic int slot(longint cycle);
    return int'(cycle & HMASK);
  endfunction

  // ADDRESSES
  function automatic logic [15:0] reg_at(int d, int offset);
    return (d == 0 ? 16'h0100 : 16'h0200) + 16'(offset);
  endfunction

  function automatic logic [15:0] capture_at(int d, int bank, int word);
    return (d == 0 ? 16'h1000 : 16'h2000) + 16'(bank * 256 + word);
  endfunction

  function automatic logic [15:0] coef_at(int d, int bank, int gain, int tap);
    return (d == 0 ? 16'h1200 : 16'h2200) + 16'(bank * 256 + gain * 16 + tap);
  endfunction

  function automatic string dir_name(int d);
    return d == 0 ? "dn" : "up";
  endfunction

  // PORT HISTORY
  longint cycle_now = 0;                  // cycle on the ports now
  longint recorded_cycle = -1;            // last cycle whose outputs are recorded
  int adc_history [2][HIST];
  int dac_history [2][HIST];
  int local_history [2][HIST];
  byte gain_history [HIST];
  byte align_history [2][HIST];
  int set_history [2][HIST];
  longint zero_before = 0;                // samples of earlier cycles count as zero
  int taps = 8;

  // STIMULUS CONTROLS
  bit quiet = 1'b1;
  bit hush = 1'b0;
  int local_amplitude [2];
  int local_level [2];
  int spike_rate [2];
  bit leak_on [2];
  int leak_delay [2];
  int leak_taps [2][8];
  int impulse_request [2];
  int impulse_phase [2];
  int impulse_value [2];
  longint impulse_cycle [2];
  bit stream_on = 1'b0;
  longint stream_start = 0;
  int stream_length = 0;
  logic [79:0] stream_words [0:MAX_STREAM-1];
  logic [31:0] setup_words [0:63];
  int gain_drive = 0;
  int align_now [2];
  bit check_x = 1'b0;

  initial begin
    for (int d = 0; d < 2; d++) begin
      local_amplitude[d] = 0;
      local_level[d] = 0;
      spike_rate[d] = 0;
      leak_on[d] = 1'b0;
      leak_delay[d] = 20;
      impulse_request[d] = 0;
      impulse_phase[d] = 0;
      impulse_value[d] = 0;
      impulse_cycle[d] = 0;
      align_now[d] = 0;
      for (int j = 0; j < 8; j++) leak_taps[d][j] = 0;
      adc_history[d][0] = 0;
      local_history[d][0] = 0;
      align_history[d][0] = 0;
    end
    gain_history[0] = 0;
  end

  // raw port sample m of a DAC, for the leakage paths
  function automatic int port_sample(int d, longint m);
    if (m < 0) return 0;
    return half_of(dac_history[d][slot(m >>> 1)], int'(m & 1));
  endfunction

  function automatic int local_sample(int d, longint n);
    if (n < 0) return 0;
    return half_of(local_history[d][slot(n >>> 1)], int'(n & 1));
  endfunction

  // ADC sample n as the canceller must see it
  function automatic int adc_at(int d, longint n);
    longint c;
    c = n >>> 1;
    if (n < 0 || c < zero_before) return 0;
    return half_of(adc_history[d][slot(c)], int'(n & 1));
  endfunction

  // reference sample m: sample m of the other DAC port
  function automatic int ref_at(int d, longint m);
    longint c;
    c = m >>> 1;
    if (m < 0 || c < zero_before) return 0;
    return half_of(dac_history[1 - d][slot(c)], int'(m & 1));
  endfunction

  // STIMULUS
  function automatic int next_adc_word(int d);
    int idx;
    int l [2];
    int a [2];
    longint acc;
    longint n;
    logic [79:0] line;
    idx = slot(cycle_now);
    for (int p = 0; p < 2; p++) begin
      l[p] = (!quiet && !hush) ? local_level[d] : 0;
      if (!quiet && !hush && local_amplitude[d] > 0) begin
        l[p] = uniform_smp(-local_amplitude[d], local_amplitude[d]);
        if (spike_rate[d] > 0 && (next_smp() % 32'(spike_rate[d])) == 0)
          l[p] = (next_smp() & 1) ? uniform_smp(470, 511) : -uniform_smp(470, 512);
      end
    end
    if (impulse_request[d] != 0 && !hush) begin
      l[0] = 0;
      l[1] = 0;
      l[impulse_phase[d]] = impulse_value[d];
      impulse_request[d] = 0;
      impulse_cycle[d] = cycle_now;
    end
    for (int p = 0; p < 2; p++) begin
      a[p] = l[p];
      if (!quiet && !hush && leak_on[d]) begin
        acc = 0;
        n = 2 * cycle_now + p;
        for (int j = 0; j < 8; j++) acc += longint'(leak_taps[d][j]) * port_sample(1 - d, n - leak_delay[d] - j);
        a[p] = sat10(l[p] + (acc >>> 9));
      end
    end
    if (stream_on && cycle_now >= stream_start && cycle_now < stream_start + stream_length) begin
      line = stream_words[int'(cycle_now - stream_start)];
      if (d == 0) begin
        a[0] = half_of(int'(line[79:60]), 0);
        a[1] = half_of(int'(line[79:60]), 1);
      end else begin
        a[0] = half_of(int'(line[59:40]), 0);
        a[1] = half_of(int'(line[59:40]), 1);
      end
    end
    local_history[d][idx] = pack(l[0], l[1]);
    align_history[d][idx] = byte'(align_now[d]);
    return pack(a[0], a[1]);
  endfunction

  // SAMPLE EQUATIONS
  longint checked [2];
  longint span_from = NEVER;
  longint span_to = NEVER;
  longint span_checked [2];
  longint energy [2][WINDOWS];
  longint switch_cycle [2];
  int switch_count [2];

  function automatic longint estimate(int d, longint n, int v, int align);
    longint s;
    s = 0;
    for (int k = 0; k < taps; k++) s += longint'(version_coefficients[v][k]) * ref_at(d, n - 8 - align - k);
    return s;
  endfunction

  function automatic int residual_of(int d, longint n, int v, int align, output bit saturated);
    longint difference;
    difference = adc_at(d, n) - (estimate(d, n, v, align) >>> 9);
    saturated = difference > 511 || difference < -512;
    return sat10(difference);
  endfunction

  // COEFFICIENT SET VERSIONS
  // A version is one content of a gain state's active set, with the cycles in which it may be in use.
  int version_count = 0;
  int version_direction [MAXV];
  int version_gain [MAXV];
  int version_coefficients [MAXV][16];
  longint version_from [MAXV];
  longint version_to [MAXV];
  int version_previous [MAXV];
  longint version_first_use [MAXV];
  int latest_version [2][16];
  int in_use [2];
  int scratch [16];                       // coefficients of the next version
  int scratch_state [16];                 // states to be written
  int mirror [2][2][256];                 // coefficient bank contents as written
  logic [15:0] select_mirror [2];

  function automatic int add_version(int d, int g, longint from, longint old_to);
    int v;
    if (version_count >= MAXV) begin
      fail("bench limit: too many coefficient set versions");
      return 0;
    end
    v = version_count;
    version_count++;
    version_direction[v] = d;
    version_gain[v] = g;
    for (int k = 0; k < 16; k++) version_coefficients[v][k] = scratch[k];
    version_from[v] = from;
    version_to[v] = NEVER;
    version_previous[v] = latest_version[d][g];
    version_first_use[v] = -1;
    if (latest_version[d][g] >= 0) version_to[latest_version[d][g]] = old_to;
    latest_version[d][g] = v;
    return v;
  endfunction

  function automatic void reset_versions(longint from);
    int v;
    for (int k = 0; k < 16; k++) scratch[k] = 0;
    for (int d = 0; d < 2; d++) begin
      for (int g = 0; g < 16; g++) v = add_version(d, g, from, from);
      in_use[d] = latest_version[d][gain_drive];
      select_mirror[d] = '0;
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < 256; w++) mirror[d][b][w] = 0;
    end
  endfunction

  initial begin
    for (int d = 0; d < 2; d++) begin
      for (int g = 0; g < 16; g++) latest_version[d][g] = -1;
      checked[d] = 0;
      span_checked[d] = 0;
      switch_cycle[d] = -1;
      switch_count[d] = 0;
      for (int w = 0; w < WINDOWS; w++) energy[d][w] = 0;
    end
    reset_versions(0);
  end

  // CHECKER
  longint check_next = 1;                 // cycle 0 ends before a synchronous clear can act
  longint stable_from = 0;
  longint last_seen [16];

  initial begin
    for (int g = 0; g < 16; g++) last_seen[g] = -NEVER;
  end

  function automatic bit in_window(int v, longint t);
    return t >= version_from[v] - SETTLE && t <= version_to[v] + SETTLE;
  endfunction

  function automatic bit match_set(int d, longint t, int v);
    int align;
    bit saturated;
    align = align_history[d][slot(t)];
    for (int p = 0; p < 2; p++)
      if (residual_of(d, 2 * (t - 3) + p, v, align, saturated) != half_of(dac_history[d][slot(t)], p)) return 0;
    return 1;
  endfunction

  // the one version of the current gain that the DAC must show once the gain has settled
  function automatic int expected_version(int d, longint t, int g);
    int found;
    int count;
    if (t - stable_from < SETTLE) return -1;
    found = -1;
    count = 0;
    for (int v = latest_version[d][g]; v >= 0; v = version_previous[v]) begin
      if (in_window(v, t)) begin
        found = v;
        count++;
      end
      if (version_to[v] + SETTLE < t) break;
    end
    return count == 1 ? found : -1;
  endfunction

  function automatic void report_mismatch(int d, longint t, int v, string why);
    int align;
    bit saturated;
    int e0;
    int e1;
    for (longint c = t - 12; c <= t + 4 && c <= recorded_cycle; c++)
      $display("  cycle %0d: %s_adc_data %0d %0d, %s_dac_data %0d %0d, reference %0d %0d", c, dir_name(d),
               half_of(adc_history[d][slot(c)], 0), half_of(adc_history[d][slot(c)], 1),
               dir_name(d), half_of(dac_history[d][slot(c)], 0), half_of(dac_history[d][slot(c)], 1),
               half_of(dac_history[1 - d][slot(c)], 0), half_of(dac_history[1 - d][slot(c)], 1));
    align = align_history[d][slot(t)];
    e0 = residual_of(d, 2 * (t - 3), v, align, saturated);
    e1 = residual_of(d, 2 * (t - 3) + 1, v, align, saturated);
    fail($sformatf("%s_dac_data in cycle %0d (%0.3f ns): %s; seen %0d %0d, expected %0d %0d with gain %0d set (version %0d) at ALIGN %0d",
                   dir_name(d), t, half_ps / 1000.0 + t * period_ns, why,
                   half_of(dac_history[d][slot(t)], 0), half_of(dac_history[d][slot(t)], 1), e0, e1, version_gain[v], v, align));
  endfunction

  function automatic bit same_set(int a, int b);
    for (int k = 0; k < taps; k++) if (version_coefficients[a][k] != version_coefficients[b][k]) return 0;
    return 1;
  endfunction

  function automatic void note_use(int d, longint t, int v);
    if (version_first_use[v] < 0) version_first_use[v] = t;
    if (!same_set(v, in_use[d])) begin
      switch_cycle[d] = t;
      switch_count[d]++;
    end
    in_use[d] = v;
    set_history[d][slot(t)] = v;
  endfunction

  // blocks found by update searches, checked for one coefficient set once the checker has passed them
  int pending_dir [64];
  longint pending_first [64];
  int pending_next = 0;

  initial begin
    for (int i = 0; i < 64; i++) pending_first[i] = -1;
  end

  function automatic void check_pending(longint t);
    int d;
    for (int i = 0; i < 64; i++) begin
      if (pending_first[i] >= 0 && pending_first[i] + 255 == t) begin
        d = pending_dir[i];
        for (longint c = pending_first[i]; c <= t; c++)
          if (!same_set(set_history[d][slot(c)], set_history[d][slot(pending_first[i])]))
            fail($sformatf("%s update used the block at cycles %0d to %0d, which spans two coefficient sets (cycle %0d)",
                           dir_name(d), pending_first[i], t, c));
        pending_first[i] = -1;
      end
    end
  endfunction

  // cycles of a DAC port left unchecked while an ALIGN write refills the tap line
  localparam int BLINDS = 32;
  longint blind_from [2][BLINDS];
  longint blind_to [2][BLINDS];
  int blind_count [2];

  initial begin
    blind_count[0] = 0;
    blind_count[1] = 0;
  end

  function automatic bit in_blind(int d, longint t);
    for (int i = 0; i < blind_count[d]; i++)
      if (t >= blind_from[d][i] && t <= blind_to[d][i]) return 1;
    return 0;
  endfunction

  function automatic void check_cycle(longint t);
    int g;
    int u;
    int found;
    longint e;
    g = gain_history[slot(t)];
    if (t == 0 || g != gain_history[slot(t - 1)]) stable_from = t;
    last_seen[g] = t;
    for (int d = 0; d < 2; d++) begin
      if (failed) return;
      if (in_blind(d, t)) begin
        set_history[d][slot(t)] = in_use[d];
        continue;
      end
      u = expected_version(d, t, g);
      if (u >= 0) begin
        if (!match_set(d, t, u)) begin
          report_mismatch(d, t, u, "the settled gain state's set does not explain the output");
          return;
        end
        note_use(d, t, u);
      end else if (match_set(d, t, in_use[d])) begin
        note_use(d, t, in_use[d]);
      end else begin
        found = -1;
        for (int gg = 0; gg < 16 && found < 0; gg++) begin
          if (t - last_seen[gg] <= SETTLE) begin
            for (int v = latest_version[d][gg]; v >= 0 && found < 0; v = version_previous[v]) begin
              if (in_window(v, t) && match_set(d, t, v)) found = v;
              if (version_to[v] + SETTLE < t) break;
            end
          end
        end
        if (found < 0) begin
          report_mismatch(d, t, in_use[d], "no single allowed coefficient set gives both samples of the cycle");
          return;
        end
        note_use(d, t, found);
      end
      checked[d] += 2;
      if (t >= span_from && t <= span_to) span_checked[d] += 2;
      if (t >= 3 && (t >>> WINDOW_LOG) < WINDOWS) begin
        for (int p = 0; p < 2; p++) begin
          e = half_of(dac_history[d][slot(t)], p) - local_sample(d, 2 * (t - 3) + p);
          energy[d][int'(t >>> WINDOW_LOG)] += e * e;
        end
      end
    end
    check_pending(t);
  endfunction

  // Checks every recorded cycle at once; one process does it, so the checker is built twice only.
  bit flush_start = 1'b0;
  bit flush_done = 1'b0;

  initial begin
    forever begin
      wait (flush_start);
      flush_start = 1'b0;
      while (check_next <= recorded_cycle && !failed) begin
        check_cycle(check_next);
        check_next++;
      end
      flush_done = 1'b1;
    end
  end

  task automatic flush_checker();
    flush_done = 1'b0;
    flush_start = 1'b1;
    wait (flush_done);
  endtask

  // SAMPLE CLOCK SIDE
  int next_dn;
  int next_up;

  always @(posedge clk_smp) begin
    dac_history[0][slot(cycle_now)] = int'(dn_dac_data);
    dac_history[1][slot(cycle_now)] = int'(up_dac_data);
    if (check_x && ($isunknown(dn_dac_data) || $isunknown(up_dac_data) || $isunknown(scan_out)))
      fail($sformatf("unknown value on a DAC or scan output in cycle %0d", cycle_now));
    cycle_now = cycle_now + 1;
    recorded_cycle = cycle_now - 1;
    next_dn = next_adc_word(0);
    next_up = next_adc_word(1);
    adc_history[0][slot(cycle_now)] = next_dn;
    adc_history[1][slot(cycle_now)] = next_up;
    gain_history[slot(cycle_now)] = byte'(gain_drive);
    dn_adc_data <= next_dn[19:0];
    up_adc_data <= next_up[19:0];
    agc_gain <= gain_drive[3:0];
    while (check_next + LAG <= recorded_cycle && !failed) begin
      check_cycle(check_next);
      check_next++;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic wait_until(longint cycle);
    while (cycle_now < cycle) @(posedge clk_smp);
  endtask

  // CONFIGURATION CLOCK SIDE
  realtime smp_reset_time = -1.0;
  realtime smp_release_time = NEVER_NS;
  int edges_since_smp_reset = 0;
  bit watch_ready = 1'b0;
  bit ready_seen = 1'b0;
  realtime ready_rise_time = -1.0;

  int mgmt_edges = 0;

  always @(posedge clk_mgmt) begin
    mgmt_edges++;
    if (!rst_mgmt_n && mgmt_edges > 1 && (cfg_rx_ready || cfg_tx_valid))
      fail($sformatf("cfg_rx_ready or cfg_tx_valid high during the clk_mgmt reset at %0.1f ns", $realtime));
    if (check_x && ($isunknown(cfg_rx_ready) || $isunknown(cfg_tx_valid) || $isunknown(cfg_tx_data)))
      fail($sformatf("unknown value on a configuration output at %0.1f ns", $realtime));
    if (watch_ready) begin
      edges_since_smp_reset++;
      if (edges_since_smp_reset >= 3 && $realtime < smp_release_time + 256.0 * period_ns && cfg_rx_ready)
        fail($sformatf("cfg_rx_ready high at %0.1f ns, during the clk_smp reset at %0.1f ns or its clear",
                       $realtime, smp_reset_time));
      if ($realtime >= smp_release_time + 256.0 * period_ns) watch_ready = 1'b0;
    end
    if (cfg_rx_ready && !ready_seen) ready_rise_time = $realtime;
    ready_seen = cfg_rx_ready;
  end

  // keep reset edges away from both clocks, so that the bench's records stay exact
  task automatic avoid_edges();
    longint now_ps;
    longint a;
    longint b;
    forever begin
      now_ps = longint'($realtime * 1000.0 + 0.5);
      a = now_ps % half_ps;
      b = (now_ps + 40000 - 13300) % 20000;
      if (a > 400 && a < half_ps - 400 && b > 400 && b < 19600) break;
      #0.25;
    end
  endtask

  // PACKET HOST
  int host_sent = 0;
  int host_received = 0;
  int reply_stalls = 0;
  longint request_first_cycle;
  longint request_last_cycle;
  longint reply_first_cycle;
  longint reply_last_cycle;
  realtime first_byte_time;
  realtime last_byte_time;
  realtime first_reply_time;
  bit ready_low_at_start;
  realtime request_deadline = NEVER_NS;

  // Host signals change 1 ns after a clk_mgmt edge or on its falling edge, never on the rising edge.
  task automatic send_byte(input logic [7:0] value);
    int waited;
    waited = 0;
    cfg_rx_data = value;
    cfg_rx_valid = 1'b1;
    forever begin
      @(posedge clk_mgmt);
      if (cfg_tx_valid && rst_mgmt_n)
        fail($sformatf("cfg_tx_valid high at %0.1f ns while request byte %0d was being sent", $realtime, host_sent));
      if (cfg_rx_ready) break;
      if ($realtime > request_deadline)
        fail($sformatf("request not finished %0.0f ns after it started (byte %0d waiting)", REQUEST_TIMEOUT_NS, host_sent));
      waited++;
      if (waited > BYTE_TIMEOUT)
        fail($sformatf("request byte %0d not accepted within %0d clk_mgmt cycles (%0.1f ns)", host_sent, BYTE_TIMEOUT, $realtime));
    end
    if (host_sent == 0) first_byte_time = $realtime;
    host_sent++;
    last_byte_time = $realtime;
    #1.0;
  endtask

  task automatic recv_byte(output logic [7:0] value);
    int waited;
    bit take;
    waited = 0;
    forever begin
      take = (reply_stalls == 0) || ((next_host() & 3) != 0);
      cfg_tx_ready = take;
      @(posedge clk_mgmt);
      if (take && cfg_tx_valid) break;
      if ($realtime > request_deadline)
        fail($sformatf("request not answered %0.0f ns after it started (reply byte %0d waiting)", REQUEST_TIMEOUT_NS, host_received));
      waited++;
      if (waited > BYTE_TIMEOUT)
        fail($sformatf("reply byte %0d not offered within %0d clk_mgmt cycles (%0.1f ns)", host_received, BYTE_TIMEOUT, $realtime));
      #1.0;
    end
    value = cfg_tx_data;
    if (host_received == 0) first_reply_time = $realtime;
    host_received++;
    #1.0;
  endtask

  task automatic engine_send(input logic [7:0] command, input logic [15:0] address, input logic [47:0] data);
    @(negedge clk_mgmt);
    host_sent = 0;
    host_received = 0;
    request_first_cycle = cycle_now;
    ready_low_at_start = !cfg_rx_ready;
    send_byte(command);
    send_byte(address[15:8]);
    send_byte(address[7:0]);
    for (int i = 5; i >= 0; i--) send_byte(data[8*i +: 8]);
    cfg_rx_valid = 1'b0;
    request_last_cycle = cycle_now;
  endtask

  task automatic engine_recv(output logic [7:0] status, output logic [47:0] data);
    logic [7:0] b;
    recv_byte(status);
    reply_first_cycle = cycle_now;
    data = '0;
    for (int i = 5; i >= 0; i--) begin
      recv_byte(b);
      data[8*i +: 8] = b;
    end
    cfg_tx_ready = 1'b0;
    reply_last_cycle = cycle_now;
  endtask

  // One process drives the port, so that the many requests of a run share one copy of the byte tasks.
  int job_mode = 0;                       // 0 request and reply, 1 request only, 2 reply only
  bit job_start = 1'b0;
  bit job_done = 1'b0;
  logic [7:0] job_command;
  logic [15:0] job_address;
  logic [47:0] job_data;
  logic [7:0] job_status;
  logic [47:0] job_reply;

  initial begin
    forever begin
      wait (job_start);
      job_start = 1'b0;
      request_deadline = $realtime + REQUEST_TIMEOUT_NS;
      if (job_mode != 2) engine_send(job_command, job_address, job_data);
      if (job_mode != 1) engine_recv(job_status, job_reply);
      job_done = 1'b1;
    end
  end

  task automatic run_job(int mode);
    job_mode = mode;
    job_done = 1'b0;
    job_start = 1'b1;
    wait (job_done);
  endtask

  task automatic send_request(input logic [7:0] command, input logic [15:0] address, input logic [47:0] data);
    job_command = command;
    job_address = address;
    job_data = data;
    run_job(1);
  endtask

  task automatic recv_reply(output logic [7:0] status, output logic [47:0] reply);
    run_job(2);
    status = job_status;
    reply = job_reply;
  endtask

  task automatic request(input logic [7:0] command, input logic [15:0] address, input logic [47:0] data,
                         output logic [7:0] status, output logic [47:0] reply);
    job_command = command;
    job_address = address;
    job_data = data;
    run_job(0);
    status = job_status;
    reply = job_reply;
  endtask

  task automatic read_word(input logic [15:0] address, output logic [47:0] value);
    logic [7:0] status;
    request(CMD_READ, address, 48'h0, status, value);
    if (status != ST_OK)
      fail($sformatf("read of 0x%04h at %0.1f ns answered 0x%02h, expected OK", address, $realtime, status));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [47:0] value);
    logic [7:0] status;
    logic [47:0] reply;
    request(CMD_WRITE, address, value, status, reply);
    if (status != ST_OK)
      fail($sformatf("write of 0x%012h to 0x%04h at %0.1f ns answered 0x%02h, expected OK", value, address, $realtime, status));
    if (reply != 48'h0)
      fail($sformatf("write to 0x%04h returned data 0x%012h, expected zero", address, reply));
  endtask

  task automatic do_expect_status(input logic [7:0] command, input logic [15:0] address, input logic [47:0] value,
                               input logic [7:0] expected);
    logic [7:0] status;
    logic [47:0] reply;
    request(command, address, value, status, reply);
    if (status != expected)
      fail($sformatf("command 0x%02h to 0x%04h at %0.1f ns answered 0x%02h, expected 0x%02h",
                     command, address, $realtime, status, expected));
  endtask

  task automatic do_read_expect(input logic [15:0] address, input logic [47:0] expected, input string what);
    logic [47:0] value;
    read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%012h, expected 0x%012h", what, address, value, expected));
  endtask

  // COEFFICIENT TASKS
  task automatic do_write_shadow(int d, int g, int count);
    int bank;
    bank = 1 - int'(select_mirror[d][g]);
    for (int k = 0; k < count; k++) begin
      write_word(coef_at(d, bank, g, k), 48'(scratch_state[k] & 32'hff_ffff));
      mirror[d][bank][g * 16 + k] = scratch_state[k];
    end
  endtask

  task automatic do_commit(int d, int g);
    int bank;
    int v;
    write_word(reg_at(d, R_COMMIT), 48'(g));
    last_commit_cycle[d] = request_last_cycle;
    select_mirror[d][g] = ~select_mirror[d][g];
    bank = int'(select_mirror[d][g]);
    for (int k = 0; k < 16; k++) scratch[k] = coef_of(mirror[d][bank][g * 16 + k]);
    v = add_version(d, g, request_first_cycle, reply_last_cycle);
  endtask

  function automatic void states_from_coefficients(int low_bits);
    for (int k = 0; k < 16; k++) scratch_state[k] = (scratch[k] <<< 14) + low_bits;
  endfunction

  // SWAP TRACKING
  int known_count [2];
  longint known_time [2];
  bit known_valid [2];
  longint last_poll [2];
  int swaps_seen [2];
  longint min_interval = NEVER;
  longint swap_times [2][64];
  int swap_gains [2][64];

  function automatic void forget_swaps();
    for (int d = 0; d < 2; d++) begin
      known_count[d] = 0;
      known_valid[d] = 1'b0;
      last_poll[d] = cycle_now;
    end
  endfunction

  initial begin
    for (int d = 0; d < 2; d++) swaps_seen[d] = 0;
    forget_swaps();
  end

  // Reads SWAP_COUNT; after a swap it reads the gain, the new select bit and the new set.
  task automatic do_poll_swap(int d);
    logic [47:0] value;
    longint started;
    longint swap_time;
    int count;
    int g;
    int bank;
    int v;
    started = cycle_now;
    read_word(reg_at(d, R_SWAP_COUNT), value);
    count = int'(value[15:0]);
    if (count != known_count[d]) begin
      if (((count - known_count[d]) & 16'hffff) != 1)
        fail($sformatf("%s SWAP_COUNT went from %0d to %0d between two polls", dir_name(d), known_count[d], count));
      read_word(reg_at(d, R_SWAP_TIME), value);
      swap_time = longint'(value[31:0]);
      if (known_valid[d]) begin
        if (swap_time - known_time[d] < min_interval) min_interval = swap_time - known_time[d];
        if (swap_time - known_time[d] < 4096)
          fail($sformatf("%s update swaps at TIMER %0d and %0d are less than 4096 cycles apart",
                         dir_name(d), known_time[d], swap_time));
      end
      read_word(reg_at(d, R_LAST_BLOCK), value);
      g = int'(value[7:4]);
      read_word(reg_at(d, R_SELECT), value);
      if (value[g] == select_mirror[d][g])
        fail($sformatf("%s SELECT bit %0d did not flip at update swap %0d", dir_name(d), g, count));
      select_mirror[d] = value[15:0];
      bank = int'(value[g]);
      for (int k = 0; k < 16; k++) scratch[k] = coef_of(mirror[d][bank][g * 16 + k]);
      for (int k = 0; k < taps; k++) begin
        read_word(coef_at(d, bank, g, k), value);
        mirror[d][bank][g * 16 + k] = state_of(value);
        scratch[k] = coef_of(state_of(value));
      end
      v = add_version(d, g, last_poll[d], cycle_now);
      if (shift_now[d] <= 8) begin
        longint previous;
        previous = known_valid[d] ? known_time[d] + release_cycle : zero_before;
        if (last_commit_cycle[d] > previous) previous = last_commit_cycle[d];
        verify_update(d, g, 1 - bank, bank, swap_time + release_cycle + 8, previous);
      end
      if (swaps_seen[d] < 64) begin
        swap_times[d][swaps_seen[d]] = swap_time;
        swap_gains[d][swaps_seen[d]] = g;
      end
      swaps_seen[d]++;
      known_count[d] = count;
      known_time[d] = swap_time;
      known_valid[d] = 1'b1;
    end
    last_poll[d] = started;
  endtask

  // UPDATE SEARCH
  // Every update seen by a poll is recomputed from the port history: the bench looks for the 512-sample
  // block whose correlation turns the old states into the new ones, with prefix sums per lag.
  localparam int SEARCH = 16000;          // cycles searched before a swap
  longint prefix_sums [12][2 * SEARCH + 1024];
  int shift_now [2];
  longint last_commit_cycle [2];
  int updates_verified [2];

  initial begin
    for (int d = 0; d < 2; d++) begin
      shift_now[d] = 0;
      last_commit_cycle[d] = 0;
      updates_verified[d] = 0;
    end
  end

  function automatic int residual_sample(int d, longint m);
    return half_of(dac_history[d][slot((m >>> 1) + 3)], int'(m & 1));
  endfunction

  function automatic int paired_reference(int d, longint m);
    return ref_at(d, m - 8 - align_history[d][slot((m >>> 1) + 3)]);
  endfunction

  task automatic verify_update(int d, int g, int old_bank, int new_bank, longint swap_cycle, longint previous_cycle);
    longint high;
    longint low;
    longint first_sample;
    longint running;
    longint base;
    longint correlation_k;
    longint found;
    int length;
    int hits;
    bit ok;
    high = swap_cycle - 256;
    low = high - SEARCH;
    if (low < zero_before + 8) low = zero_before + 8;
    first_sample = 2 * (low - 3);
    length = int'(2 * (high - low) + 512);
    for (int k = 0; k < taps; k++) begin
      running = 0;
      for (int i = 0; i < length; i++) begin
        running += longint'(residual_sample(d, first_sample + i)) * paired_reference(d, first_sample + i - k);
        prefix_sums[k][i] = running;
      end
    end
    hits = 0;
    found = -1;
    for (longint c = low; c <= high; c++) begin
      base = 2 * (c - low);
      ok = 1;
      for (int k = 0; k < taps && ok; k++) begin
        correlation_k = prefix_sums[k][base + 511] - ((base + k - 1 >= 0) ? prefix_sums[k][base + k - 1] : 0);
        if (sat24(longint'(mirror[d][old_bank][g * 16 + k]) + (correlation_k >>> shift_now[d])) != mirror[d][new_bank][g * 16 + k])
          ok = 0;
      end
      if (ok) begin
        hits++;
        found = c;
      end
    end
    if (hits == 0) begin
      fail($sformatf("%s update of gain %0d before cycle %0d: no 512-sample block seen at the ports gives its new states with SHIFT %0d",
                     dir_name(d), g, swap_cycle, shift_now[d]));
      return;
    end
    if (found <= previous_cycle)
      fail($sformatf("%s update of gain %0d used the block from cycle %0d, captured before the swap or COMMIT of cycle %0d",
                     dir_name(d), g, found, previous_cycle));
    for (longint c = found + 10; c < found + 246; c++)
      if (gain_history[slot(c)] != g)
        fail($sformatf("%s update of gain %0d used the block from cycle %0d, but agc_gain was %0d in cycle %0d",
                       dir_name(d), g, found, gain_history[slot(c)], c));
    pending_dir[pending_next] = d;
    pending_first[pending_next] = found;
    pending_next = (pending_next + 1) % 64;
    updates_verified[d]++;
  endtask

  // SERVICE
  // Long tasks run in one process of their own, for the same reason as the port engine.
  localparam int OP_POLL = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_SHADOW = 3;
  localparam int OP_RESET_VALUES = 4;
  localparam int OP_UPDATE = 5;
  localparam int OP_ATTEMPTS = 6;
  localparam int OP_READ_EXPECT = 7;
  localparam int OP_STATUS = 8;
  int service_op = 0;
  bit service_start = 1'b0;
  bit service_done = 1'b0;
  int service_a;
  int service_b;
  int service_c;
  int service_d;
  longint service_long;
  logic [7:0] service_command;
  logic [15:0] service_address;
  logic [47:0] service_value;
  string service_text;
  longint service_result;
  int service_flag;

  initial begin
    forever begin
      wait (service_start);
      service_start = 1'b0;
      case (service_op)
        OP_POLL: do_poll_swap(service_a);
        OP_COMMIT: do_commit(service_a, service_b);
        OP_SHADOW: do_write_shadow(service_a, service_b, service_c);
        OP_RESET_VALUES: do_check_reset_values(service_a);
        OP_UPDATE: do_check_update(service_a, service_b, service_c, service_d, service_long, service_result);
        OP_ATTEMPTS: do_timed_attempts(service_a, service_b, service_flag);
        OP_READ_EXPECT: do_read_expect(service_address, service_value, service_text);
        OP_STATUS: do_expect_status(service_command, service_address, service_value, 8'(service_a));
        default: fail("bench: unknown service operation");
      endcase
      service_done = 1'b1;
    end
  end

  task automatic service(int op);
    service_op = op;
    service_done = 1'b0;
    service_start = 1'b1;
    wait (service_done);
  endtask

  task automatic poll_swap(int d);
    service_a = d;
    service(OP_POLL);
  endtask

  task automatic commit(int d, int g);
    service_a = d;
    service_b = g;
    service(OP_COMMIT);
  endtask

  task automatic write_shadow(int d, int g, int count);
    service_a = d;
    service_b = g;
    service_c = count;
    service(OP_SHADOW);
  endtask

  task automatic check_reset_values(int d);
    service_a = d;
    service(OP_RESET_VALUES);
  endtask

  task automatic check_update(int d, int g, int shift, int old_bank, longint not_before, output longint n0);
    service_a = d;
    service_b = g;
    service_c = shift;
    service_d = old_bank;
    service_long = not_before;
    service(OP_UPDATE);
    n0 = service_result;
  endtask

  task automatic timed_attempts(int e, int kind, output int hit);
    service_a = e;
    service_b = kind;
    service(OP_ATTEMPTS);
    hit = service_flag;
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [47:0] expected, input string what);
    service_address = address;
    service_value = expected;
    service_text = what;
    service(OP_READ_EXPECT);
  endtask

  task automatic expect_status(input logic [7:0] command, input logic [15:0] address, input logic [47:0] value,
                               input logic [7:0] expected);
    service_command = command;
    service_address = address;
    service_value = value;
    service_a = int'(expected);
    service(OP_STATUS);
  endtask

  // RESETS
  longint release_cycle = 0;

  task automatic pulse_smp_reset(real width_ns);
    avoid_edges();
    flush_checker();
    rst_smp_n = 1'b0;
    smp_reset_time = $realtime;
    smp_release_time = NEVER_NS;
    edges_since_smp_reset = 0;
    watch_ready = 1'b1;
    zero_before = NEVER;
    align_now[0] = 0;
    align_now[1] = 0;
    reset_versions(cycle_now);
    forget_swaps();
    shift_now[0] = 0;
    shift_now[1] = 0;
    // the ADCs go quiet around the release, where the first sample taken is not defined
    if (width_ns > 3.0 * period_ns) begin
      #(width_ns - 2.5 * period_ns);
      hush = 1'b1;
      #(2.5 * period_ns);
    end else begin
      hush = 1'b1;
      #(width_ns);
    end
    rst_smp_n = 1'b1;
    smp_release_time = $realtime;
    zero_before = cycle_now + 1;
    release_cycle = cycle_now;
    #(8.0 * period_ns);
    hush = 1'b0;
  endtask

  task automatic pulse_mgmt_reset(real width_ns);
    avoid_edges();
    cfg_rx_valid = 1'b0;
    cfg_tx_ready = 1'b0;
    rst_mgmt_n = 1'b0;
    #(width_ns);
    rst_mgmt_n = 1'b1;
  endtask

  task automatic startup();
    logic [47:0] value;
    #1.0;
    rst_smp_n = 1'b0;
    rst_mgmt_n = 1'b0;
    smp_reset_time = $realtime;
    smp_release_time = NEVER_NS;
    edges_since_smp_reset = 0;
    watch_ready = 1'b1;
    zero_before = NEVER;
    repeat (4) @(posedge clk_mgmt);
    #7.0;
    rst_mgmt_n = 1'b1;
    wait_cycles(3);
    #2.0;
    rst_smp_n = 1'b1;
    smp_release_time = $realtime;
    zero_before = cycle_now + 1;
    release_cycle = cycle_now;
    check_x = 1'b1;
    read_word(A_ID, value);
    if (value[31:24] != 8'hec || value[15:0] != 16'h0001 || value[47:32] != 16'h0)
      fail($sformatf("ID reads 0x%012h", value));
    taps = int'(value[23:16]);
    if (taps < 6 || taps > 12) fail($sformatf("ID gives TAPS %0d, outside 6 to 12", taps));
  endtask

  task automatic set_shift(int d, int value);
    write_word(reg_at(d, R_SHIFT), 48'(value));
    shift_now[d] = value;
  endtask

  task automatic set_align(int d, int value);
    write_word(reg_at(d, R_ALIGN), 48'(value));
    align_now[d] = value;
  endtask

  // ALIGN written while the reference carries traffic. The write cannot act before its last request
  // byte and has acted before the reply starts. The DAC port is left unchecked from that byte until
  // the reference path (7 cycles) and the tap line (TAPS samples) have passed the new alignment.
  task automatic set_align_live(int d, int value);
    logic [7:0] status;
    logic [47:0] reply;
    int i;
    if (blind_count[d] >= BLINDS) begin
      fail("bench limit: too many ALIGN writes under traffic");
      return;
    end
    i = blind_count[d];
    send_request(CMD_WRITE, reg_at(d, R_ALIGN), 48'(value));
    blind_from[d][i] = request_last_cycle;
    blind_to[d][i] = NEVER;
    blind_count[d]++;
    align_now[d] = value;
    recv_reply(status, reply);
    if (status != ST_OK || reply != 48'h0)
      fail($sformatf("write of ALIGN %0d under traffic answered 0x%02h with data 0x%012h", value, status, reply));
    blind_to[d][i] = reply_first_cycle + 8 + taps;
  endtask

  // CAPTURE BLOCKS
  logic [47:0] capture_words [256];

  // capture word j of a block whose first residual is ADC sample n0
  function automatic logic [47:0] expected_word(int d, longint n0, int j);
    longint c;
    int align;
    logic [47:0] w;
    c = (n0 >>> 1) + j + 3;
    align = align_history[d][slot(c)];
    w = '0;
    w[19:0] = dac_history[d][slot(c)][19:0];
    w[29:20] = 10'(ref_at(d, n0 + 2 * j - 8 - align));
    w[39:30] = 10'(ref_at(d, n0 + 2 * j + 1 - 8 - align));
    return w;
  endfunction

  function automatic longint locate_block(int d, int first, int count);
    longint low;
    longint high;
    bit ok;
    low = recorded_cycle - HIST + 600;
    if (low < zero_before + 8) low = zero_before + 8;
    high = recorded_cycle - 260;
    for (longint c = high; c >= low; c--) begin
      ok = 1;
      for (int j = first; j < first + count && ok; j++)
        if (expected_word(d, 2 * (c - 3), j) != capture_words[j]) ok = 0;
      if (ok) return 2 * (c - 3);
    end
    return -1;
  endfunction

  // DAC cycle whose residual pair and paired reference pair form this capture word, or -1
  function automatic longint word_cycle(int d, logic [47:0] word, longint span);
    longint low;
    low = recorded_cycle - span;
    if (low < zero_before + 8) low = zero_before + 8;
    for (longint c = recorded_cycle; c >= low; c--)
      if (expected_word(d, 2 * (c - 3), 0) == word) return c;
    return -1;
  endfunction

  function automatic int block_saturations(int d, longint n0);
    int count;
    bit saturated;
    longint c;
    int v;
    count = 0;
    for (int i = 0; i < 512; i++) begin
      c = ((n0 + i) >>> 1) + 3;
      v = set_history[d][slot(c)];
      void'(residual_of(d, n0 + i, v, align_history[d][slot(c)], saturated));
      if (saturated) count++;
    end
    return count;
  endfunction

  task automatic read_capture(int d, int bank, int first, int count);
    logic [47:0] value;
    for (int j = first; j < first + count; j++) begin
      read_word(capture_at(d, bank, j), value);
      if (value[47:40] != 8'h0) fail($sformatf("capture word 0x%04h has bits [47:40] set", capture_at(d, bank, j)));
      capture_words[j] = value;
    end
  endtask

  function automatic longint correlation(int k);
    longint sum;
    int r;
    int x;
    sum = 0;
    for (int i = k; i < 512; i++) begin
      r = half_of(int'(capture_words[i / 2][19:0]), i % 2);
      x = half_of(int'(capture_words[(i - k) / 2][39:20]), (i - k) % 2);
      sum += longint'(r) * x;
    end
    return sum;
  endfunction

  // Checks one finished update from its capture bank: pairing, correlation, new state and SAT_COUNT.
  task automatic do_check_update(int d, int g, int shift, int old_bank, longint not_before, output longint n0);
    logic [47:0] value;
    int bank;
    int new_bank;
    int v;
    longint c;
    longint expected;
    int sat_clamped;
    int use_version;
    read_word(reg_at(d, R_LAST_BLOCK), value);
    bank = int'(value[0]);
    if (int'(value[7:4]) != g || value[3:1] != 3'h0 || value[47:8] != 40'h0)
      fail($sformatf("%s LAST_BLOCK reads 0x%012h, expected gain %0d", dir_name(d), value, g));
    read_word(reg_at(d, R_SELECT), value);
    new_bank = int'(value[g]);
    if (new_bank == old_bank) fail($sformatf("%s SELECT[%0d] did not flip at the update", dir_name(d), g));
    select_mirror[d] = value[15:0];
    for (int k = 0; k < taps; k++) begin
      read_word(coef_at(d, old_bank, g, k), value);
      if (state_of(value) != mirror[d][old_bank][g * 16 + k])
        fail($sformatf("%s old state of tap %0d changed: 0x%06h, expected 0x%06h", dir_name(d), k,
                       value[23:0], mirror[d][old_bank][g * 16 + k] & 32'hff_ffff));
      read_word(coef_at(d, new_bank, g, k), value);
      mirror[d][new_bank][g * 16 + k] = state_of(value);
      scratch[k] = coef_of(state_of(value));
    end
    for (int k = taps; k < 16; k++) scratch[k] = 0;
    v = latest_version[d][g];
    for (int k = 0; k < taps; k++) if (scratch[k] != version_coefficients[v][k]) v = -1;
    if (v < 0) v = add_version(d, g, not_before, cycle_now);
    flush_checker();

    read_capture(d, bank, 0, 256);
    n0 = locate_block(d, 0, 256);
    if (n0 < 0) begin
      fail($sformatf("%s capture bank %0d holds no 512-sample block seen at the ports (word 0 0x%012h)",
                     dir_name(d), bank, capture_words[0]));
      return;
    end
    c = (n0 >>> 1) + 3;
    if (c < not_before)
      fail($sformatf("%s update used a block from cycle %0d, before cycle %0d", dir_name(d), c, not_before));
    use_version = set_history[d][slot(c)];
    for (int i = 0; i < 256; i++)
      if (!same_set(set_history[d][slot(c + i)], use_version))
        fail($sformatf("%s update block starting in cycle %0d spans two coefficient sets", dir_name(d), c));
    sat_clamped = 0;
    for (int k = 0; k < taps; k++) begin
      expected = sat24(longint'(mirror[d][old_bank][g * 16 + k]) + (correlation(k) >>> shift));
      if (expected != longint'(mirror[d][old_bank][g * 16 + k]) + (correlation(k) >>> shift)) sat_clamped++;
      if (expected != mirror[d][new_bank][g * 16 + k])
        fail($sformatf("%s tap %0d: new state %0d, expected %0d (old %0d, C %0d, SHIFT %0d)", dir_name(d), k,
                       mirror[d][new_bank][g * 16 + k], expected, mirror[d][old_bank][g * 16 + k], correlation(k), shift));
    end
    read_word(reg_at(d, bank == 0 ? R_SAT0 : R_SAT1), value);
    if (int'(value[31:0]) != block_saturations(d, n0))
      fail($sformatf("%s SAT_COUNT%0d reads %0d, the block has %0d saturated samples", dir_name(d), bank,
                     value[31:0], block_saturations(d, n0)));
    $display("%s: update of gain %0d from capture bank %0d, block at cycles %0d to %0d, %0d saturated samples, %0d taps clamped by sat24, C[0] %0d",
             dir_name(d), g, bank, c, c + 255, block_saturations(d, n0), sat_clamped, correlation(0));
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint adapt_on;
    longint adapt_off;
    longint first_window [2];
    longint last_window [2];
    int w0;
    int w1;
    real ratio;
    startup();
    set_align(0, 10);
    set_align(1, 12);
    set_shift(0, 1);
    set_shift(1, 1);

    // leakage 18 and 20 samples behind the other DAC (64 and 71 ns)
    leak_delay[0] = 18;
    leak_delay[1] = 20;
    leak_taps[0][0] = 192;
    leak_taps[0][1] = -96;
    leak_taps[0][2] = 48;
    leak_taps[0][3] = -24;
    leak_taps[1][0] = -160;
    leak_taps[1][1] = 80;
    leak_taps[1][2] = 40;
    leak_taps[1][3] = -20;
    leak_on[0] = 1'b1;
    leak_on[1] = 1'b1;
    local_amplitude[0] = 128;
    local_amplitude[1] = 128;
    quiet = 1'b0;
    wait_cycles(9000);

    adapt_on = cycle_now;
    span_from = adapt_on;
    write_word(reg_at(0, R_CTRL), 1);
    write_word(reg_at(1, R_CTRL), 1);
    last_poll[0] = adapt_on;
    last_poll[1] = adapt_on;
    while (swaps_seen[0] < 10 || swaps_seen[1] < 10) begin
      poll_swap(0);
      poll_swap(1);
      if (cycle_now > adapt_on + 100000) fail("workload: fewer than 10 update swaps per direction in 100000 cycles");
      if (failed) return;
    end
    adapt_off = cycle_now;
    span_to = adapt_off;
    write_word(reg_at(0, R_CTRL), 0);
    write_word(reg_at(1, R_CTRL), 0);
    flush_checker();

    // RESIDUAL ECHO
    w0 = int'(adapt_on >>> WINDOW_LOG) - 1;
    w1 = int'(adapt_off >>> WINDOW_LOG) - 1;
    for (int d = 0; d < 2; d++) begin
      string line;
      line = "";
      for (int w = w0; w <= w1; w++) line = {line, $sformatf(" %0d", energy[d][w] / 8192)};
      $display("workload: %s residual echo power per 4096 cycles:%s", dir_name(d), line);
      first_window[d] = energy[d][w0];
      last_window[d] = energy[d][w1];
      ratio = real'(last_window[d]) / real'(first_window[d]);
      $display("workload: %s residual echo fell to %0.4f of its level before adaptation over %0d updates",
               dir_name(d), ratio, swaps_seen[d]);
      if (ratio > 0.1) fail($sformatf("workload: %s residual echo only fell to %0.3f", dir_name(d), ratio));
      for (int w = w0 + 2; w < w1; w++)
        if (energy[d][w + 1] > energy[d][w] * 3 / 2 + first_window[d] / 20)
          fail($sformatf("workload: %s residual echo rose from %0d to %0d in window %0d", dir_name(d),
                         energy[d][w], energy[d][w + 1], w + 1));
    end

    // FIGURES
    $display("workload: %0d and %0d output samples checked over %0d cycles", span_checked[0], span_checked[1],
             span_to - span_from + 1);
    if ((span_checked[0] < span_checked[1] ? span_checked[0] : span_checked[1]) % (span_to - span_from + 1) == 0)
      $display("FIGURE samples_per_cycle %0d",
               (span_checked[0] < span_checked[1] ? span_checked[0] : span_checked[1]) / (span_to - span_from + 1));
    else
      $display("FIGURE samples_per_cycle %0.4f",
               real'(span_checked[0] < span_checked[1] ? span_checked[0] : span_checked[1]) / real'(span_to - span_from + 1));
    $display("FIGURE update_interval_cycles %0d", min_interval);
  endtask

  // LATENCY
  task automatic impulse(int d, int phase, int value);
    impulse_phase[d] = phase;
    impulse_value[d] = value;
    impulse_request[d] = 1;
    while (impulse_request[d] != 0) @(posedge clk_smp);
  endtask

  // first nonzero port sample of a DAC at or after a cycle
  function automatic longint first_nonzero(int d, longint from, int span, output int value);
    for (longint c = from; c < from + span; c++)
      for (int p = 0; p < 2; p++)
        if (half_of(dac_history[d][slot(c)], p) != 0) begin
          value = half_of(dac_history[d][slot(c)], p);
          return 2 * c + p;
        end
    value = 0;
    return -1;
  endfunction

  task automatic test_latency();
    int worst_adc;
    int worst_ref;
    int value;
    longint m;
    longint q;
    int aligns [3];
    int live_aligns [6];
    logic [47:0] reg_value;
    live_aligns = '{3, 31, 17, 0, 25, 9};
    aligns[0] = 0;
    aligns[1] = 13;
    aligns[2] = 31;
    worst_adc = 0;
    worst_ref = 0;
    startup();
    quiet = 1'b1;

    // ADC TO DAC
    for (int d = 0; d < 2; d++) begin
      for (int p = 0; p < 2; p++) begin
        wait_cycles(30);
        impulse(d, p, 200);
        wait_cycles(16);
        q = first_nonzero(d, impulse_cycle[d], 16, value);
        if (q != 2 * (impulse_cycle[d] + 3) + p || value != 200)
          fail($sformatf("latency: %s ADC impulse in cycle %0d phase %0d came out as sample %0d value %0d",
                         dir_name(d), impulse_cycle[d], p, q, value));
        if (int'((q >>> 1) - impulse_cycle[d]) > worst_adc) worst_adc = int'((q >>> 1) - impulse_cycle[d]);
        $display("latency: %s ADC to DAC, phase %0d: %0d cycles", dir_name(d), p, (q >>> 1) - impulse_cycle[d]);
      end
    end

    // REFERENCE TO ESTIMATE
    for (int d = 0; d < 2; d++) begin
      scratch[0] = (next_host() & 1) ? uniform_host(150, 250) : -uniform_host(150, 250);
      for (int k = 1; k < 16; k++) scratch[k] = (next_host() & 1) ? uniform_host(8, 40) : -uniform_host(8, 40);
      for (int k = 0; k < 16; k++) scratch_state[k] = (scratch[k] <<< 14) + uniform_host(0, 16383);
      write_shadow(d, 0, 16);
      read_expect(reg_at(d, R_PENDING), 48'h1, "PENDING after a shadow write");
      commit(d, 0);
      read_expect(reg_at(d, R_PENDING), 48'h0, "PENDING after COMMIT");
      read_expect(reg_at(d, R_SELECT), 48'h1, "SELECT after COMMIT");
      for (int a = 0; a < 3; a++) begin
        wait_cycles(40);
        set_align(d, aligns[a]);
        wait_cycles(40);
        for (int p = 0; p < 2; p++) begin
          impulse(1 - d, p, 256);
          wait_cycles(40);
          m = first_nonzero(1 - d, impulse_cycle[1 - d], 12, value);
          if (m != 2 * (impulse_cycle[1 - d] + 3) + p)
            fail($sformatf("latency: %s reference impulse not on the port as expected (sample %0d)", dir_name(1 - d), m));
          q = first_nonzero(d, m >>> 1, 40, value);
          if (q != m + 14 + aligns[a])
            fail($sformatf("latency: ALIGN %0d, %s reference sample %0d reached %s_dac_data as sample %0d, expected %0d",
                           aligns[a], dir_name(1 - d), m, dir_name(d), q, m + 14 + aligns[a]));
          $display("latency: ALIGN %0d, %s reference in cycle %0d phase %0d, first effect on %s_dac_data in cycle %0d phase %0d: %0d cycles",
                   aligns[a], dir_name(1 - d), m >>> 1, m & 1, dir_name(d), q >>> 1, q & 1, (q >>> 1) - (m >>> 1));
          if (aligns[a] == 0 && int'((q >>> 1) - (m >>> 1)) > worst_ref) worst_ref = int'((q >>> 1) - (m >>> 1));
          wait_cycles(40);
        end
      end

      // every alignment under traffic on the reference
      for (int a = 0; a < 32; a++) begin
        quiet = 1'b1;
        wait_cycles(40);
        set_align(d, a);
        wait_cycles(40);
        local_amplitude[1 - d] = 300;
        quiet = 1'b0;
        wait_cycles(60);
        quiet = 1'b1;
        local_amplitude[1 - d] = 0;
      end

      // ALIGN WRITTEN UNDER TRAFFIC
      // Every cycle outside the refill windows is held to the sample equations with the new D.
      wait_cycles(40);
      local_amplitude[1 - d] = 300;
      quiet = 1'b0;
      wait_cycles(60);
      for (int a = 0; a < 6; a++) begin
        set_align_live(d, live_aligns[a]);
        wait_cycles(uniform_host(30, 90));
      end
      quiet = 1'b1;
      local_amplitude[1 - d] = 0;
      read_expect(reg_at(d, R_ALIGN), 48'(live_aligns[5]), "ALIGN after writes under traffic");
      wait_cycles(40);
      set_align(d, 0);
      commit(d, 0);
      read_word(reg_at(d, R_SELECT), reg_value);
      if (reg_value[0] != 1'b0) fail("latency: second COMMIT did not return gain 0 to bank 0");
    end
    flush_checker();
    $display("FIGURE adc_to_dac_cycles %0d", worst_adc);
    $display("FIGURE reference_to_estimate_cycles %0d", worst_ref);
    if (worst_adc != 3 || worst_ref != 7)
      fail($sformatf("latency: measured %0d and %0d cycles, the interface defines 3 and 7", worst_adc, worst_ref));
  endtask

  // REFERENCE MODEL VECTORS
  task automatic test_vectors();
    int fd;
    int mismatches;
    int count;
    longint c;
    logic [79:0] line;
    fd = $fopen("tests/cases/loop_setup.memh", "r");
    if (fd == 0) begin
      fail("vectors: tests/cases/loop_setup.memh is missing; run model/gen_cases.py to write the reference cases");
      return;
    end
    $fclose(fd);
    fd = $fopen("tests/cases/loop_stream.memh", "r");
    if (fd == 0) begin
      fail("vectors: tests/cases/loop_stream.memh is missing; run model/gen_cases.py to write the reference cases");
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 64; i++) setup_words[i] = 32'hdead_beef;
    $readmemh("tests/cases/loop_setup.memh", setup_words);
    $readmemh("tests/cases/loop_stream.memh", stream_words);
    count = int'(setup_words[0]);
    if (setup_words[34] == 32'hdead_beef || count < 64 || count > MAX_STREAM || setup_words[1] > 31 || setup_words[2] > 31) begin
      fail($sformatf("vectors: loop_setup.memh is not a valid case (cycles %0d)", count));
      return;
    end

    startup();
    quiet = 1'b1;
    set_align(0, int'(setup_words[1]));
    set_align(1, int'(setup_words[2]));
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 16; k++) begin
        scratch_state[k] = state_of(48'(setup_words[3 + 16 * d + k]));
        scratch[k] = coef_of(scratch_state[k]);
      end
      write_shadow(d, 0, 16);
      commit(d, 0);
    end
    wait_cycles(80);

    stream_start = cycle_now + 2;
    stream_length = count;
    stream_on = 1'b1;
    wait_until(stream_start + count + 4);
    stream_on = 1'b0;
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      c = stream_start + i;
      line = stream_words[i];
      if (dac_history[0][slot(c)][19:0] != line[39:20] || dac_history[1][slot(c)][19:0] != line[19:0]) begin
        if (mismatches < 5)
          $display("vectors: stream cycle %0d: dn_dac %0d %0d, expected %0d %0d; up_dac %0d %0d, expected %0d %0d", i,
                   half_of(dac_history[0][slot(c)], 0), half_of(dac_history[0][slot(c)], 1),
                   half_of(int'(line[39:20]), 0), half_of(int'(line[39:20]), 1),
                   half_of(dac_history[1][slot(c)], 0), half_of(dac_history[1][slot(c)], 1),
                   half_of(int'(line[19:0]), 0), half_of(int'(line[19:0]), 1));
        mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("vectors: %0d of %0d stream cycles differ from the reference model", mismatches, count));
    flush_checker();
    $display("vectors: %0d stream cycles match the reference model on both DAC ports (ALIGN %0d and %0d)",
             count, setup_words[1], setup_words[2]);
  endtask

  // TIMER AGAINST THE BENCH CYCLE
  longint timer_offset;

  task automatic measure_timer_offset();
    logic [47:0] value;
    longint low;
    longint high;
    low = NEVER;
    high = -NEVER;
    for (int i = 0; i < 4; i++) begin
      read_word(A_TIMER, value);
      if (longint'(value[31:0]) - request_last_cycle < low) low = longint'(value[31:0]) - request_last_cycle;
      if (longint'(value[31:0]) - request_last_cycle > high) high = longint'(value[31:0]) - request_last_cycle;
      wait_cycles(uniform_host(1, 9));
    end
    timer_offset = (low + high) / 2;
    $display("TIMER read minus the bench cycle of the last request byte: %0d to %0d", low, high);
  endtask

  // SINGLE UPDATE
  task automatic test_single();
    logic [47:0] value;
    longint enabled;
    longint n0;
    longint n1;
    int shifts [2];
    int other;
    int expected_count;
    logic [7:0] probe;
    longint first_swap;
    int probes;
    int probe_bank [64];
    int probe_word [64];
    logic [47:0] probe_value [64];
    longint probe_sent [64];
    longint probe_wait [64];
    int bank;
    int met;
    longint longest;
    longint block_end;
    int count;
    logic [47:0] kept [8];
    longint committed;
    startup();
    gain_drive = 5;
    quiet = 1'b1;
    set_align(0, 3);
    set_align(1, 6);
    shifts[0] = 0;
    shifts[1] = 4;
    set_shift(0, shifts[0]);
    set_shift(1, shifts[1]);

    // gain 5 sets near both ends of the state range, so that sat24 acts
    scratch_state[0] = -8000000 + uniform_host(0, 4000);
    scratch_state[1] = 4000000 + uniform_host(0, 4000);
    scratch_state[2] = 8000000 + uniform_host(0, 4000);
    for (int k = 3; k < 16; k++) scratch_state[k] = uniform_host(-300000, 300000);
    write_shadow(0, 5, 16);
    commit(0, 5);
    scratch_state[0] = 3000000 + uniform_host(0, 4000);
    for (int k = 1; k < 16; k++) scratch_state[k] = uniform_host(-200000, 200000);
    write_shadow(1, 5, 16);
    commit(1, 5);

    // Strong leakage into dn with spikes. Tap 1 has no leakage, so its estimate can push a spike past full scale.
    leak_delay[0] = 11;
    leak_taps[0][0] = -768;
    leak_taps[0][2] = 768;
    leak_on[0] = 1'b1;
    local_amplitude[0] = 100;
    spike_rate[0] = 12;
    local_amplitude[1] = 192;
    quiet = 1'b0;
    wait_cycles(1000);

    enabled = cycle_now;
    write_word(reg_at(0, R_CTRL), 3);
    write_word(reg_at(1, R_CTRL), 3);
    last_poll[0] = enabled;
    last_poll[1] = enabled;

    // CAPTURE READS AGAINST THE CORRELATOR
    // Both dn banks are read while the first block is captured, correlated and used.
    probes = 0;
    while (cycle_now < enabled + 4000 && probes < 64) begin
      probe_bank[probes] = probes % 2;
      probe_word[probes] = (probes * 37 + 11) % 256;
      read_word(capture_at(0, probe_bank[probes], probe_word[probes]), probe_value[probes]);
      probe_sent[probes] = request_last_cycle;
      probe_wait[probes] = reply_first_cycle - request_last_cycle;
      probes++;
      if (failed) return;
    end

    while (swaps_seen[0] == 0 || swaps_seen[1] == 0) begin
      for (int d = 0; d < 2; d++) poll_swap(d);
      if (cycle_now > enabled + 40000) fail("single: no update swap 40000 cycles after SINGLE");
      if (failed) return;
    end
    for (int d = 0; d < 2; d++) begin
      do begin
        read_word(reg_at(d, R_CTRL), value);
        if (cycle_now > enabled + 40000) fail($sformatf("single: %s ADAPT still set 40000 cycles after SINGLE", dir_name(d)));
        if (failed) return;
      end while (value[0]);
    end
    for (int d = 0; d < 2; d++) begin
      check_update(d, 5, shifts[d], 1, enabled, n0);
      if (failed) return;

      // a read of the block's bank after the block ends returns the block's word, also while it waits for the correlator
      if (d == 0) begin
        read_word(reg_at(0, R_LAST_BLOCK), value);
        bank = int'(value[0]);
        block_end = (n0 >>> 1) + 3 + 255;
        met = 0;
        longest = 0;
        for (int i = 0; i < probes; i++) begin
          if (probe_bank[i] == bank && probe_sent[i] > block_end + 8) begin
            if (probe_value[i] != capture_words[probe_word[i]])
              fail($sformatf("single: dn capture read of bank %0d word %0d in cycle %0d returned 0x%012h, the block's word is 0x%012h",
                             bank, probe_word[i], probe_sent[i], probe_value[i], capture_words[probe_word[i]]));
            if (probe_sent[i] < known_time[0] + release_cycle - 32) begin
              met++;
              if (probe_wait[i] > longest) longest = probe_wait[i];
            end
          end
        end
        if (met == 0) fail("single: no dn capture read of the block's bank was sent between the block's end and its update");
        $display("single: %0d dn capture reads of bank %0d sent between its block's end (cycle %0d) and the swap returned the block's words, longest wait %0d cycles",
                 met, bank, block_end, longest);
      end

      read_expect(reg_at(d, R_SWAP_COUNT), 48'h1, "SWAP_COUNT after one update");
      read_expect(reg_at(d, R_STATUS), 48'h1, "STATUS after an update swap");
      write_word(reg_at(d, R_STATUS), 48'h2);
      read_expect(reg_at(d, R_STATUS), 48'h1, "STATUS after writing zero to UPDATED");
      write_word(reg_at(d, R_STATUS), 48'h1);
      read_expect(reg_at(d, R_STATUS), 48'h0, "STATUS after writing one to UPDATED");

      // the other capture bank keeps the count of its own last block
      read_word(reg_at(d, R_LAST_BLOCK), value);
      other = 1 - int'(value[0]);
      read_capture(d, other, 248, 8);
      n1 = locate_block(d, 248, 8);
      if (n1 >= 0) begin
        read_capture(d, other, 0, 8);
        if (locate_block(d, 0, 8) != n1) n1 = -2;
      end
      read_word(reg_at(d, other == 0 ? R_SAT0 : R_SAT1), value);
      if (n1 >= 0) begin
        expected_count = block_saturations(d, n1);
        if (int'(value[31:0]) != expected_count)
          fail($sformatf("single: %s SAT_COUNT%0d reads %0d, its block at cycle %0d has %0d saturated samples",
                         dir_name(d), other, value[31:0], (n1 >>> 1) + 3, expected_count));
        $display("single: %s capture bank %0d holds the block at cycle %0d with %0d saturated samples, SAT_COUNT%0d agrees",
                 dir_name(d), other, (n1 >>> 1) + 3, expected_count, other);
      end else begin
        fail($sformatf("single: %s capture bank %0d holds no complete block seen at the ports (SAT_COUNT%0d %0d)",
                       dir_name(d), other, other, value[31:0]));
      end
    end
    wait_cycles(6000);
    read_expect(reg_at(0, R_SWAP_COUNT), 48'h1, "SWAP_COUNT after SINGLE has cleared ADAPT");
    read_expect(reg_at(1, R_SWAP_COUNT), 48'h1, "SWAP_COUNT after SINGLE has cleared ADAPT");

    // SHIFT AND COMMIT DURING AN UPDATE
    // A shadow write answered BUSY shows that the update has made its first read, so a SHIFT written
    // after that answer must not change its result. The second update of a run waits for the 4096-cycle
    // spacing, which leaves room for the requests. A COMMIT of gain 9 before the probe discards the
    // captured blocks, yet the block of the locked update must stay in its bank until check_update reads it.
    measure_timer_offset();
    for (int d = 0; d < 2; d++) begin
      set_shift(d, 3);
      write_word(reg_at(d, R_CTRL), 1);
      enabled = cycle_now;
      while (swaps_seen[d] < 2) begin
        poll_swap(d);
        if (cycle_now > enabled + 40000) fail($sformatf("single: no %s update swap after ADAPT was set again", dir_name(d)));
        if (failed) return;
      end
      write_word(reg_at(d, R_CTRL), 3);
      first_swap = known_time[d];
      other = int'(select_mirror[d][5]);
      // the update is past its first read here, so its block may precede this COMMIT
      wait_until(known_time[d] + 3000 - timer_offset - 52);
      committed = last_commit_cycle[d];
      commit(d, 9);
      last_commit_cycle[d] = committed;
      wait_until(known_time[d] + 4096 - 250 - timer_offset - 52);
      request(CMD_WRITE, coef_at(d, 1 - other, 5, 0), 48'h1, probe, value);
      if (probe != ST_BUSY)
        fail($sformatf("single: %s shadow write 250 cycles before the earliest swap answered 0x%02h, so no SHIFT write could be placed inside the update",
                       dir_name(d), probe));
      write_word(reg_at(d, R_SHIFT), 9);
      do begin
        read_word(reg_at(d, R_CTRL), value);
        if (cycle_now > enabled + 40000) fail($sformatf("single: %s ADAPT still set after the second SINGLE update", dir_name(d)));
        if (failed) return;
      end while (value[0]);
      poll_swap(d);
      check_update(d, 5, 3, other, first_swap + release_cycle, n0);
      $display("single: %s SHIFT changed from 3 to 9 after the update's BUSY answer; the update used 3", dir_name(d));
    end

    // SINGLE ENDING ON A SKIP
    // PENDING[5] holds the next update of gain 5, so SINGLE ends on a skip: no write to the shadow
    // bank, no swap, and the skipped block stays in its capture bank. Tap 0 of the shadow bank differs
    // from the active state in bit 22, beyond any step that SHIFT 9 allows.
    for (int d = 0; d < 2; d++) begin
      read_word(reg_at(d, R_SELECT), value);
      select_mirror[d] = value[15:0];
      other = int'(select_mirror[d][5]);
      read_word(coef_at(d, other, 5, 0), value);
      for (int k = 0; k < 16; k++) scratch_state[k] = state_of(48'(32'h0a_5a00 + 32'h1_1111 * k));
      scratch_state[0] = state_of(value ^ 48'h40_0000);
      write_shadow(d, 5, taps);
      read_expect(reg_at(d, R_PENDING), 48'h20, "PENDING after shadow writes to gain 5");
      write_word(reg_at(d, R_STATUS), 48'h1);
      read_word(reg_at(d, R_SWAP_COUNT), value);
      count = int'(value[15:0]);
      write_word(reg_at(d, R_CTRL), 3);
      enabled = request_last_cycle;
      do begin
        read_word(reg_at(d, R_CTRL), value);
        if (cycle_now > enabled + 40000) fail($sformatf("single: %s ADAPT still set 40000 cycles after SINGLE with PENDING[5] set", dir_name(d)));
        if (failed) return;
      end while (value[0]);
      read_expect(reg_at(d, R_CTRL), 48'h0, "CTRL after SINGLE ended on a skip");
      read_expect(reg_at(d, R_SWAP_COUNT), 48'(count), "SWAP_COUNT after a skipped update");
      read_expect(reg_at(d, R_SELECT), 48'(select_mirror[d]), "SELECT after a skipped update");
      read_expect(reg_at(d, R_STATUS), 48'h0, "STATUS after a skipped update");
      read_expect(reg_at(d, R_PENDING), 48'h20, "PENDING after a skipped update");
      read_word(reg_at(d, R_LAST_BLOCK), value);
      if (value[7:4] != 4'h5 || value[3:1] != 3'h0 || value[47:8] != 40'h0)
        fail($sformatf("single: %s LAST_BLOCK reads 0x%012h after a skip of gain 5", dir_name(d), value));
      bank = int'(value[0]);
      for (int k = 0; k < taps; k++)
        read_expect(coef_at(d, 1 - other, 5, k), 48'(scratch_state[k] & 32'hff_ffff), "shadow word of gain 5 after a skipped update");
      flush_checker();
      read_capture(d, bank, 0, 256);
      n0 = locate_block(d, 0, 256);
      if (n0 < 0 || (n0 >>> 1) + 3 < enabled) begin
        fail($sformatf("single: %s capture bank %0d holds no block captured after SINGLE was set (found at cycle %0d)", dir_name(d),
                       bank, (n0 >>> 1) + 3));
        return;
      end
      read_word(reg_at(d, bank == 0 ? R_SAT0 : R_SAT1), value);
      if (int'(value[31:0]) != block_saturations(d, n0))
        fail($sformatf("single: %s SAT_COUNT%0d reads %0d, the skipped block has %0d saturated samples", dir_name(d), bank,
                       value[31:0], block_saturations(d, n0)));
      for (int j = 0; j < 4; j++) begin
        kept[j] = capture_words[j];
        kept[j + 4] = capture_words[252 + j];
      end
      wait_cycles(3000);
      for (int j = 0; j < 4; j++) begin
        read_expect(capture_at(d, bank, j), kept[j], "capture word of the skipped block 3000 cycles later");
        read_expect(capture_at(d, bank, 252 + j), kept[j + 4], "capture word of the skipped block 3000 cycles later");
      end
      read_expect(reg_at(d, R_SWAP_COUNT), 48'(count), "SWAP_COUNT 3000 cycles after the skip");
      $display("single: %s SINGLE ended on the skip of the block at cycle %0d in capture bank %0d; shadow words, SELECT and SWAP_COUNT unchanged", dir_name(d),
               (n0 >>> 1) + 3, bank);
      if (failed) return;
    end
    flush_checker();
  endtask

  // GAIN CHANGES
  int gain_pool [5];
  bit schedule_done = 1'b0;
  int gain_changes = 0;
  longint toggle_from [8];
  longint toggle_to [8];

  task automatic drive_gain(int value);
    if (value != gain_drive) gain_changes++;
    gain_drive = value;
  endtask

  function automatic int other_gain(int current);
    int g;
    do g = gain_pool[next_smp() % 5]; while (g == current);
    return g;
  endfunction

  task automatic gain_schedule(int rounds);
    int left;
    for (int r = 0; r < rounds; r++) begin
      drive_gain(gain_pool[r % 4]);
      wait_cycles(400);
      left = 700;
      while (left > 0) begin
        int gap;
        gap = (next_smp() % 3 == 0) ? int'(next_smp() % 48) + 1 : int'(next_smp() % 16) + 1;
        drive_gain(other_gain(gain_drive));
        wait_cycles(gap);
        left -= gap;
      end
      toggle_from[r] = cycle_now;
      for (int i = 0; i < 2400; i++) begin
        drive_gain(other_gain(gain_drive));
        wait_cycles(1);
      end
      toggle_to[r] = cycle_now;
      left = 1300;
      while (left > 0) begin
        int gap;
        gap = int'(next_smp() % 40) + 1;
        drive_gain(other_gain(gain_drive));
        wait_cycles(gap);
        left -= gap;
      end
    end
    drive_gain(gain_pool[1]);
    wait_cycles(800);
    schedule_done = 1'b1;
  endtask

  task automatic test_gain();
    logic [47:0] value;
    longint offset_low;
    longint offset_high;
    int on_toggle;
    int rounds;
    rounds = 5;
    gain_pool[0] = 1;
    gain_pool[1] = 6;
    gain_pool[2] = 9;
    gain_pool[3] = 14;
    gain_pool[4] = 0;
    startup();
    quiet = 1'b1;
    set_align(0, 2);
    set_align(1, 4);
    set_shift(0, 2);
    set_shift(1, 2);
    read_word(A_TIMER, value);
    offset_low = longint'(value[31:0]) - reply_first_cycle;
    offset_high = longint'(value[31:0]) - request_last_cycle;

    // one known set per gain state and direction
    for (int i = 0; i < 4; i++) begin
      for (int d = 0; d < 2; d++) begin
        for (int k = 0; k < 16; k++) scratch[k] = 0;
        scratch[0] = (next_host() & 1) ? uniform_host(60, 160) : -uniform_host(60, 160);
        for (int k = 1; k < taps; k++) scratch[k] = (next_host() & 1) ? uniform_host(10, 60) : -uniform_host(10, 60);
        states_from_coefficients(0);
        for (int k = 0; k < 16; k++) scratch_state[k] += uniform_host(0, 16383);
        write_shadow(d, gain_pool[i], taps);
        commit(d, gain_pool[i]);
      end
    end
    local_amplitude[0] = 150;
    local_amplitude[1] = 150;
    quiet = 1'b0;
    wait_cycles(200);
    write_word(reg_at(0, R_CTRL), 1);
    write_word(reg_at(1, R_CTRL), 1);
    last_poll[0] = cycle_now;
    last_poll[1] = cycle_now;
    schedule_done = 1'b0;
    fork
      gain_schedule(rounds);
      begin
        while (!schedule_done && !failed) begin
          poll_swap(0);
          poll_swap(1);
        end
      end
    join
    write_word(reg_at(0, R_CTRL), 0);
    write_word(reg_at(1, R_CTRL), 0);
    poll_swap(0);
    poll_swap(1);
    wait_cycles(200);
    flush_checker();

    // swaps that fell inside per-cycle gain changes
    on_toggle = 0;
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < swaps_seen[d] && s < 64; s++) begin
        longint early;
        longint late;
        early = swap_times[d][s] - offset_high;
        late = swap_times[d][s] - offset_low;
        for (int r = 0; r < rounds; r++)
          if (early > toggle_from[r] + 2 && late < toggle_to[r] - 2) on_toggle++;
      end
    end
    $display("gain: %0d gain changes, update swaps dn %0d up %0d, %0d of them in cycles where agc_gain changed, set switches dn %0d up %0d",
             gain_changes, swaps_seen[0], swaps_seen[1], on_toggle, switch_count[0], switch_count[1]);
    if (swaps_seen[0] < 3 || swaps_seen[1] < 3) fail("gain: fewer than three update swaps per direction");
    if (on_toggle == 0) fail("gain: no update swap fell in a cycle with a gain change");
  endtask

  // RESET OF CLK_SMP
  task automatic do_check_reset_values(int d);
    logic [47:0] value;
    for (int r = 0; r < 12; r++) begin
      read_word(reg_at(d, r), value);
      if (value != 48'h0)
        fail($sformatf("%s register 0x%02h reads 0x%012h after a clk_smp reset, expected 0", dir_name(d), r, value));
    end
  endtask

  int waiting_accesses = 0;

  task automatic check_first_access();
    logic [47:0] value;
    read_word(reg_at(0, R_CTRL), value);
    if (value != 48'h0) fail("smp_reset: CTRL not zero after the reset");
    if (ready_low_at_start) waiting_accesses++;
  endtask

  task automatic test_smp_reset();
    logic [47:0] value;
    logic [7:0] status;
    real offsets [16];
    realtime reset_at;
    int kind;
    int prior;
    int resets;
    int answered_reset;
    int answered_ok;
    startup();
    quiet = 1'b1;
    set_align(0, 4);
    set_align(1, 9);

    // nonzero sets with states in the middle of their coefficient step, so that SHIFT 31 keeps them
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 16; k++) scratch[k] = (next_host() & 1) ? uniform_host(20, 90) : -uniform_host(20, 90);
      states_from_coefficients(8192);
      write_shadow(d, 0, taps);
      commit(d, 0);
      set_shift(d, 31);
      write_word(reg_at(d, R_CTRL), 1);
    end
    local_amplitude[0] = 200;
    local_amplitude[1] = 200;
    quiet = 1'b0;
    forget_swaps();
    while (swaps_seen[0] < 1 || swaps_seen[1] < 1) begin
      poll_swap(0);
      poll_swap(1);
      if (cycle_now > 40000) fail("smp_reset: no update swap before the first reset");
      if (failed) return;
    end

    // RESET WHILE ADAPTING
    resets = 0;
    wait_cycles(uniform_host(50, 400));
    fork
      pulse_smp_reset(300.0);
      begin
        @(posedge rst_smp_n);
        repeat (2) @(posedge clk_mgmt);
        check_first_access();
        if (!ready_low_at_start) fail("smp_reset: cfg_rx_ready high two clk_mgmt cycles after the reset ended");
      end
    join
    resets++;
    check_reset_values(0);
    check_reset_values(1);
    read_expect(A_GAIN, 48'h0, "GAIN after a clk_smp reset");
    for (int d = 0; d < 2; d++)
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < taps; k++) read_expect(coef_at(d, b, 0, k), 48'h0, "coefficient word after the clear");
    wait_cycles(9000);
    for (int d = 0; d < 2; d++) begin
      read_expect(reg_at(d, R_SWAP_COUNT), 48'h0, "SWAP_COUNT without ADAPT after a reset");
      read_expect(reg_at(d, R_STATUS), 48'h0, "STATUS without ADAPT after a reset");
      read_expect(reg_at(d, R_CTRL), 48'h0, "CTRL after a reset");
    end

    // RESETS ACROSS ONE TRANSACTION
    offsets[0] = -1.0;
    offsets[1] = 0.5;
    offsets[2] = 5.0;
    offsets[3] = 11.0;
    offsets[4] = 18.0;
    offsets[5] = 26.0;
    offsets[6] = 35.0;
    offsets[7] = 48.0;
    offsets[8] = 65.0;
    offsets[9] = 90.0;
    offsets[10] = 120.0;
    offsets[11] = 160.0;
    offsets[12] = 210.0;
    offsets[13] = 270.0;
    offsets[14] = 340.0;
    offsets[15] = 420.0;
    answered_reset = 0;
    answered_ok = 0;
    for (int i = 0; i < 16; i++) begin
      real width;
      width = (i == 4) ? 3.0 : (i == 9) ? 1.2 : 200.0;
      kind = i % 3;
      prior = 16 + i % 15;
      set_shift(0, prior);
      if (kind == 2) begin
        write_word(reg_at(0, R_CTRL), 1);
        wait_cycles(500);
      end
      host_sent = 0;
      fork
        begin
          case (kind)
            0: request(CMD_READ, reg_at(0, R_SHIFT), 48'h0, status, value);
            1: request(CMD_WRITE, reg_at(0, R_SHIFT), 48'h0a, status, value);
            default: request(CMD_READ, capture_at(0, i % 2, 7), 48'h0, status, value);
          endcase
        end
        begin
          if (offsets[i] < 0.0) wait (host_sent >= 5);
          else begin
            wait (host_sent >= 9);
            #(offsets[i]);
          end
          reset_at = $realtime;
          pulse_smp_reset(width);
        end
      join
      resets++;
      if (status != ST_OK && status != ST_RESET)
        fail($sformatf("smp_reset: request across a reset answered 0x%02h", status));
      if (reset_at < last_byte_time && status != ST_RESET)
        fail($sformatf("smp_reset: request cut by a reset at %0.1f ns before its last byte answered 0x%02h", reset_at, status));
      if (reset_at > first_reply_time && status != ST_OK)
        fail($sformatf("smp_reset: status byte sent before the reset at %0.1f ns was 0x%02h", reset_at, status));
      if (status == ST_OK && kind == 0 && value != 48'(prior))
        fail($sformatf("smp_reset: read answered OK across a reset returned 0x%012h, expected the old 0x%02h", value, prior));
      if (status == ST_RESET) answered_reset++;
      else answered_ok++;
      $display("smp_reset: %0s, reset %0.1f ns wide at %0.1f ns after the last request byte, answered %0s",
               kind == 0 ? "register read" : kind == 1 ? "register write" : "capture read",
               width, reset_at - last_byte_time, status == ST_OK ? "OK" : "RESET");
      check_first_access();
      read_expect(reg_at(0, R_SHIFT), 48'h0, "SHIFT after a reset (a write answered RESET must never run)");
      read_expect(reg_at(0, R_SELECT), 48'h0, "SELECT after a reset");
      if (i == 15) begin
        check_reset_values(0);
        check_reset_values(1);
      end
      if (failed) return;
    end
    if (answered_reset == 0 || answered_ok == 0)
      fail($sformatf("smp_reset: sweep gave %0d RESET and %0d OK answers; both outcomes must be seen", answered_reset, answered_ok));

    // ADAPTATION AFTER RE-ENABLING
    set_shift(0, 31);
    write_word(reg_at(0, R_CTRL), 1);
    last_poll[0] = cycle_now;
    prior = swaps_seen[0];
    while (swaps_seen[0] < prior + 1) begin
      poll_swap(0);
      if (cycle_now > 200000) fail("smp_reset: no update swap after ADAPT was set again");
      if (failed) return;
    end
    write_word(reg_at(0, R_CTRL), 0);
    poll_swap(0);
    flush_checker();
    $display("smp_reset: %0d resets of clk_smp, %0d requests answered RESET and %0d OK, %0d accesses waited for the clear and ran in its first cycle",
             resets, answered_reset, answered_ok, waiting_accesses);
  endtask

  // RESET OF CLK_MGMT
  task automatic test_mgmt_reset();
    logic [47:0] value;
    logic [7:0] status;
    logic [7:0] b;
    realtime base;
    int found;
    int waited;
    logic [15:0] select_before;
    logic [15:0] select_after;
    startup();
    quiet = 1'b1;
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 16; k++) scratch[k] = 0;
      states_from_coefficients(8192);
      write_shadow(d, 0, taps);
      commit(d, 0);
      set_shift(d, 31);
      write_word(reg_at(d, R_CTRL), 1);
    end
    local_amplitude[0] = 200;
    local_amplitude[1] = 200;
    quiet = 1'b0;
    wait_cycles(1500);

    // reply time of a request that does not wait
    base = 0.0;
    for (int i = 0; i < 3; i++) begin
      read_word(reg_at(0, R_SHIFT), value);
      if (first_reply_time - last_byte_time > base) base = first_reply_time - last_byte_time;
    end

    // RESET DURING A LONG MEMORY WAIT
    found = 0;
    for (int attempt = 0; attempt < 80 && found == 0; attempt++) begin
      send_request(CMD_READ, capture_at(attempt % 2, (attempt / 2) % 2, (attempt * 37) % 256), 48'h0);
      waited = 0;
      while ($realtime - last_byte_time < base + 80.0 && !cfg_tx_valid) @(posedge clk_mgmt);
      #1.0;
      if (cfg_tx_valid) begin
        recv_reply(status, value);
        wait_cycles(uniform_host(3, 60));
      end else begin
        found = attempt + 1;
        $display("mgmt_reset: capture read to 0x%04h still waiting %0.1f ns after its last byte, clk_mgmt reset",
                 capture_at(attempt % 2, (attempt / 2) % 2, (attempt * 37) % 256), $realtime - last_byte_time);
        pulse_mgmt_reset(90.0);
        set_align(0, 21);
        read_expect(reg_at(0, R_ALIGN), 48'h15, "ALIGN written in the first cycle after a clk_mgmt reset");
        wait_cycles(600);
        read_expect(reg_at(0, R_ALIGN), 48'h15, "ALIGN some time after the clk_mgmt reset");
      end
      if (failed) return;
    end
    if (found == 0) fail("mgmt_reset: no capture-bank read had to wait for a capture write");

    // CAPTURE WORDS READ WHILE CAPTURE RUNS
    // Each word must be a residual pair and its reference pair as seen at the ports, whether the read
    // waited for a capture write or not.
    wait_cycles(6000);
    for (int i = 0; i < 32; i++) begin
      read_word(capture_at(i % 2, (i / 2) % 2, uniform_host(0, 255)), value);
      if (value[47:40] != 8'h0 || word_cycle(i % 2, value, 20000) < 0)
        fail($sformatf("mgmt_reset: capture word 0x%012h read from %s bank %0d is no word seen at the ports",
                       value, dir_name(i % 2), (i / 2) % 2));
      if (failed) return;
    end

    // RESET IN MID-REQUEST
    host_sent = 0;
    @(negedge clk_mgmt);
    request_deadline = $realtime + REQUEST_TIMEOUT_NS;
    for (int i = 0; i < 5; i++) send_byte(i == 0 ? CMD_WRITE : i == 2 ? 8'h01 : i == 1 ? 8'h02 : 8'h00);
    pulse_mgmt_reset(130.0);
    write_word(reg_at(1, R_SHIFT), 48'h1d);
    read_expect(reg_at(1, R_ALIGN), 48'h0, "up ALIGN after its write was cut by a clk_mgmt reset");
    read_expect(reg_at(1, R_SHIFT), 48'h1d, "up SHIFT written in the first cycle after a clk_mgmt reset");

    // RESET IN MID-REPLY
    send_request(CMD_READ, reg_at(1, R_SHIFT), 48'h0);
    host_received = 0;
    for (int i = 0; i < 3; i++) recv_byte(b);
    cfg_tx_ready = 1'b0;
    pulse_mgmt_reset(70.0);
    read_expect(reg_at(1, R_SHIFT), 48'h1d, "up SHIFT read in the first cycle after a reset in mid-reply");

    // RESET WITH A WRITE IN FLIGHT
    for (int i = 0; i < 8; i++) begin
      send_request(CMD_WRITE, reg_at(0, R_ALIGN), 48'(8 + i));
      #(i * 40.0 + 1.0);
      pulse_mgmt_reset(50.0 + 17.0 * i);
      set_align(0, 20 + i);
      read_expect(reg_at(0, R_ALIGN), 48'(20 + i), "ALIGN after a clk_mgmt reset cut the previous write");
      wait_cycles(400);
      read_expect(reg_at(0, R_ALIGN), 48'(20 + i), "ALIGN later: the cut write must not run afterwards");
      if (failed) return;
    end

    // RESET WITH A COMMIT IN FLIGHT
    // Only bit 2 is compared, because update swaps of gain 0 flip bit 0 meanwhile.
    for (int i = 0; i < 4; i++) begin
      read_word(reg_at(0, R_SELECT), value);
      select_before = value[15:0];
      send_request(CMD_WRITE, reg_at(0, R_COMMIT), 48'h2);
      #(i * 60.0 + 1.0);
      pulse_mgmt_reset(60.0);
      read_word(reg_at(0, R_SELECT), value);
      select_after = value[15:0];
      write_word(reg_at(0, R_COMMIT), 48'h2);
      read_word(reg_at(0, R_SELECT), value);
      if (value[2] == select_after[2])
        fail("mgmt_reset: COMMIT of gain 2 after a clk_mgmt reset did not flip SELECT[2]");
      wait_cycles(400);
      read_word(reg_at(0, R_SELECT), value);
      if (value[2] == select_after[2])
        fail("mgmt_reset: SELECT[2] flipped back later, so a cut COMMIT ran after the reset");
      $display("mgmt_reset: COMMIT cut %0.1f ns after its last byte %0s", i * 60.0 + 1.0,
               select_after[2] == select_before[2] ? "was dropped" : "had run");
      if (failed) return;
    end
    flush_checker();
  endtask

  // CONFLICTS
  // swaps seen without the SELECT check, for attempts that may add a COMMIT of their own
  task automatic note_swaps_quietly(int e, output int swapped);
    logic [47:0] value;
    read_word(reg_at(e, R_SWAP_COUNT), value);
    swapped = (int'(value[15:0]) - known_count[e]) & 16'hffff;
    if (swapped > 1) fail($sformatf("conflicts: more than one %s update swap in one attempt", dir_name(e)));
    if (swapped == 1) begin
      read_word(reg_at(e, R_SWAP_TIME), value);
      if (known_valid[e]) begin
        if (longint'(value[31:0]) - known_time[e] < min_interval) min_interval = longint'(value[31:0]) - known_time[e];
        if (longint'(value[31:0]) - known_time[e] < 4096)
          fail($sformatf("conflicts: %s update swaps less than 4096 cycles apart", dir_name(e)));
      end
      known_time[e] = longint'(value[31:0]);
      known_count[e]++;
      known_valid[e] = 1'b1;
      swaps_seen[e]++;
      read_word(reg_at(e, R_SELECT), value);
      select_mirror[e] = value[15:0];
    end
    last_poll[e] = cycle_now;
  endtask

  task automatic idle_polling(int e, int cycles);
    longint started;
    started = cycle_now;
    while (cycle_now < started + cycles && !failed) begin
      do_poll_swap(e);
      wait_cycles(100);
    end
  endtask

  // two consecutive swaps of one direction give its update period
  task automatic sync_updates(int e, output longint period);
    int start;
    longint first;
    start = swaps_seen[e];
    first = -1;
    while (swaps_seen[e] < start + 2 && !failed) begin
      for (int d = 0; d < 2; d++) do_poll_swap(d);
      if (swaps_seen[e] == start + 1 && first < 0) first = known_time[e];
    end
    period = known_time[e] - first;
  endtask

  // Requests timed against the predicted swap of gain 0 in direction e: a shadow write (kind 0), a COMMIT
  // of gain 0 (kind 1), or a COMMIT of gain 3, which no update of gain 0 may refuse (kind 2).
  task automatic do_timed_attempts(int e, int kind, output int hit);
    logic [47:0] value;
    logic [7:0] status;
    longint period;
    longint predicted;
    longint target;
    longint executed;
    int deltas [8];
    int count_before;
    int swapped;
    logic [15:0] select_before;
    int marker;
    int bank;
    string what;
    deltas = '{3, 9, 6, 14, 1, 20, 11, 28};
    what = kind == 0 ? "shadow write" : kind == 1 ? "COMMIT of gain 0" : "COMMIT of gain 3";
    hit = 0;
    sync_updates(e, period);
    for (int attempt = 0; attempt < 8 && hit == 0; attempt++) begin
      read_word(reg_at(e, R_SELECT), value);
      select_before = value[15:0];
      select_mirror[e] = select_before;
      bank = 1 - int'(select_before[0]);
      count_before = known_count[e];
      predicted = known_time[e] + period;
      while (predicted - timer_offset - cycle_now < 400) predicted += period;
      target = predicted - (kind == 2 ? 200 : deltas[attempt]);
      wait_until(target - timer_offset - 52);
      marker = 8192 + 64 + attempt;
      if (kind == 0) send_request(CMD_WRITE, coef_at(e, bank, 0, 0), 48'(marker));
      else send_request(CMD_WRITE, reg_at(e, R_COMMIT), kind == 1 ? 48'h0 : 48'h3);
      recv_reply(status, value);
      if (kind != 0 && status == ST_OK) last_commit_cycle[e] = request_last_cycle;
      executed = request_last_cycle + timer_offset;
      idle_polling(1 - e, 400);
      note_swaps_quietly(e, swapped);
      read_word(reg_at(e, R_SELECT), value);
      select_mirror[e] = value[15:0];
      $display("conflicts: %s %s for TIMER %0d, swap predicted at %0d%0s, answered 0x%02h", dir_name(e), what,
               executed, predicted, swapped > 0 ? $sformatf(", seen at %0d", known_time[e]) : ", no swap", status);
      if (kind == 0) begin
        logic [47:0] word;
        logic [47:0] pending;
        read_word(coef_at(e, bank, 0, 0), word);
        read_word(reg_at(e, R_PENDING), pending);
        case (status)
          ST_BUSY: begin
            if (swapped != 1 || int'(word[23:0]) == marker || pending[0])
              fail("conflicts: shadow write answered BUSY, but the word was written, PENDING set or no update ran");
            if (executed > known_time[e] + 8)
              fail("conflicts: shadow write answered BUSY after the update's swap");
            hit = 1;
          end
          ST_OK: begin
            if (swapped != 0 || int'(word[23:0]) != marker || !pending[0])
              fail("conflicts: shadow write answered OK, but the word is not written, PENDING is clear or the update ran");
            mirror[e][bank][0] = marker;
            idle_polling(1 - e, int'(period) + 2000);
            do_read_expect(reg_at(e, R_SWAP_COUNT), 48'(count_before), "SWAP_COUNT while PENDING holds the update");
            do_commit(e, 0);
            sync_updates(e, period);
          end
          ST_DENIED: begin
            if (swapped != 1 || int'(word[23:0]) == marker || executed < known_time[e] - 8)
              fail("conflicts: shadow write answered DENIED before its bank became active");
          end
          default: fail($sformatf("conflicts: shadow write answered 0x%02h", status));
        endcase
      end else if (kind == 1) begin
        case (status)
          ST_BUSY: begin
            if (swapped != 1 || value[0] != ~select_before[0])
              fail("conflicts: COMMIT answered BUSY, but SELECT does not show exactly the update's swap");
            if (executed > known_time[e] + 8)
              fail("conflicts: COMMIT answered BUSY after the update's swap");
            hit = 1;
          end
          ST_OK: begin
            if (value[0] != ((swapped == 1) ? select_before[0] : ~select_before[0]))
              fail("conflicts: COMMIT answered OK, but SELECT does not show it");
            for (int k = 0; k < 16; k++) scratch[k] = 0;
            void'(add_version(e, 0, request_first_cycle, cycle_now));
            sync_updates(e, period);
          end
          default: fail($sformatf("conflicts: COMMIT answered 0x%02h", status));
        endcase
      end else begin
        if (status != ST_OK) fail($sformatf("conflicts: COMMIT of gain 3 during an update of gain 0 answered 0x%02h", status));
        if (value[3] == select_before[3]) fail("conflicts: COMMIT of gain 3 answered OK, but SELECT[3] did not flip");
        do_commit(e, 3);
        hit = 1;
      end
      if (failed) return;
    end
  endtask

  task automatic toggle_gain(int cycles);
    int left;
    left = cycles;
    while (left > 0) begin
      int gap;
      gap = int'(next_smp() % 8) + 2;
      drive_gain(gain_drive == 0 ? 5 : 0);
      wait_cycles(gap);
      left -= gap;
    end
    drive_gain(0);
  endtask

  // A change every taps - 1 cycles restarts each load before it ends
  bit thrash_running = 1'b0;

  task automatic thrash_gain(int cycles);
    thrash_running = 1'b1;
    for (int left = cycles; left > 0; left -= taps - 1) begin
      drive_gain(gain_drive == 0 ? 5 : 0);
      wait_cycles(taps - 1);
    end
    drive_gain(0);
    thrash_running = 1'b0;
  endtask

  task automatic test_conflicts();
    logic [47:0] value;
    int swapped;
    int other;
    int busy_write;
    int busy_commit;
    int count;
    longint started;
    startup();
    quiet = 1'b1;

    // both banks of gain 0 hold states whose coefficient is zero and stays zero under SHIFT 31
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 16; k++) scratch[k] = 0;
      states_from_coefficients(8192);
      write_shadow(d, 0, taps);
      commit(d, 0);
      write_shadow(d, 0, taps);
      commit(d, 0);
      read_expect(reg_at(d, R_SELECT), 48'h0, "SELECT after two COMMITs");
    end

    // ACTIVE WORDS
    for (int d = 0; d < 2; d++) begin
      expect_status(CMD_WRITE, coef_at(d, 0, 0, 1), 48'h1234, ST_DENIED);
      read_word(coef_at(d, 0, 0, 1), value);
      if (int'(value[23:0]) == 32'h1234) fail("conflicts: a write answered DENIED changed the active word");
      expect_status(CMD_WRITE, coef_at(d, 0, 9, 3), 48'h777, ST_DENIED);
      read_expect(coef_at(d, 0, 9, 3), 48'h0, "active word of gain 9 after a DENIED write");
    end
    read_expect(reg_at(0, R_PENDING), 48'h0, "PENDING after DENIED writes");

    // PACKETS AGAINST RESTARTED LOADS
    // Gains 0 and 5 share bank 0, so the loader reads it in every cycle while the gain changes. Each
    // read of that bank must still be answered before the changes stop, which is longer than the
    // request timeout. Adaptation is still off, so no swap moves either gain to bank 1.
    fork
      thrash_gain(20000);
      begin
        wait (thrash_running);
        for (int i = 0; i < 4; i++) begin
          read_word(coef_at(i % 2, 0, 0, i % taps), value);
          if (value[23:14] != 10'h0) fail("conflicts: gain 0 word read during restarted loads has a nonzero coefficient");
          if (!thrash_running) fail("conflicts: a read of the bank being loaded was answered only after the gain stopped changing");
        end
      end
    join

    for (int d = 0; d < 2; d++) begin
      set_shift(d, 31);
      write_word(reg_at(d, R_CTRL), 1);
    end
    local_amplitude[0] = 200;
    local_amplitude[1] = 200;
    quiet = 1'b0;
    last_poll[0] = cycle_now;
    last_poll[1] = cycle_now;

    // PACKETS AGAINST THE LOADER
    fork
      toggle_gain(3000);
      begin
        for (int i = 0; i < 10; i++) begin
          write_word(coef_at(i % 2, 1, 5, i % taps), 48'(32'h10000 * (i + 1) + i));
          read_expect(coef_at(i % 2, 1, 5, i % taps), 48'(32'h10000 * (i + 1) + i), "shadow word of gain 5 read during loads");
          read_word(coef_at(i % 2, 0, 0, i % taps), value);
          if (value[23:14] != 10'h0) fail("conflicts: gain 0 word read during loads has a nonzero coefficient");
        end
      end
    join
    read_expect(reg_at(0, R_PENDING), 48'h20, "dn PENDING after shadow writes to gain 5");
    read_expect(reg_at(1, R_PENDING), 48'h20, "up PENDING after shadow writes to gain 5");

    // UPDATE AGAINST RESTARTED LOADS
    // After a dn swap that leaves gain 0 in bank 0 beside gain 5, the next block of gain 0 is captured.
    // The gain then changes every taps - 1 cycles while that block is correlated, so the update reads
    // bank 0 while the loader holds it, and it must still swap before the changes stop.
    started = cycle_now;
    swapped = 0;
    while (!failed && (swapped == 0 || select_mirror[0][0] != 1'b0 || select_mirror[0][5] != 1'b0)) begin
      note_swaps_quietly(0, swapped);
      note_swaps_quietly(1, other);
      if (cycle_now > started + 3 * 4096 + 4000) fail("conflicts: no dn swap left gain 0 in bank 0");
    end
    wait_cycles(300);
    count = known_count[0];
    fork
      thrash_gain(20000);
      begin
        wait (thrash_running);
        while (!failed && thrash_running && known_count[0] == count) begin
          note_swaps_quietly(0, swapped);
          note_swaps_quietly(1, other);
        end
        if (known_count[0] == count) fail("conflicts: the dn update did not swap while its reads met restarted loads");
      end
    join
    if (failed) return;

    // PENDING HOLDS THE UPDATE
    // The next update may start its reads soon after a swap, so the shadow write follows the swap
    // as closely as the polls allow. BUSY, or DENIED when a swap lands between poll and write, is repeated.
    swapped = 0;
    while (swapped == 0) begin
      note_swaps_quietly(0, swapped);
      note_swaps_quietly(1, other);
      if (cycle_now > 200000) fail("conflicts: no update swap of gain 0");
      if (failed) return;
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      logic [7:0] status;
      request(CMD_WRITE, coef_at(0, 1 - int'(select_mirror[0][0]), 0, 2), 48'(8192 + 5), status, value);
      if (status == ST_OK) begin
        mirror[0][1 - int'(select_mirror[0][0])][2] = 8192 + 5;
        break;
      end
      if ((status != ST_BUSY && status != ST_DENIED) || attempt == 39)
        fail($sformatf("conflicts: shadow write to gain 0 answered 0x%02h", status));
      swapped = 0;
      while (swapped == 0) begin
        note_swaps_quietly(0, swapped);
        note_swaps_quietly(1, other);
        if (failed) return;
      end
    end
    read_expect(reg_at(0, R_PENDING), 48'h21, "PENDING after a shadow write to gain 0");
    count = known_count[0];
    started = cycle_now;
    while (cycle_now < started + 3 * 4096 + 4000) begin
      poll_swap(1);
      if (failed) return;
    end
    read_expect(reg_at(0, R_SWAP_COUNT), 48'(count), "SWAP_COUNT while PENDING[0] is set");
    read_word(reg_at(0, R_LAST_BLOCK), value);
    if (value[7:4] != 4'h0) fail("conflicts: LAST_BLOCK does not name gain 0 after its skip");
    $display("conflicts: dn SWAP_COUNT stayed at %0d for %0d cycles after a shadow write to gain 0", count, cycle_now - started);
    commit(0, 0);
    read_expect(reg_at(0, R_PENDING), 48'h20, "PENDING after COMMIT of gain 0");
    last_poll[0] = cycle_now;
    started = cycle_now;
    count = swaps_seen[0];
    while (swaps_seen[0] == count) begin
      poll_swap(0);
      poll_swap(1);
      if (cycle_now > started + 40000) fail("conflicts: no update swap after COMMIT cleared PENDING");
      if (failed) return;
    end
    $display("conflicts: after COMMIT the next gain 0 update swap was seen %0d cycles later", cycle_now - started);

    // BUSY AGAINST AN UPDATE
    measure_timer_offset();
    timed_attempts(0, 0, busy_write);
    if (failed) return;
    if (busy_write == 0) fail("conflicts: no shadow write met an update of its gain");
    timed_attempts(1, 1, busy_commit);
    if (failed) return;
    if (busy_commit == 0) fail("conflicts: no COMMIT met an update of its gain");
    timed_attempts(0, 2, busy_commit);
    if (failed) return;
    timed_attempts(1, 2, busy_commit);
    if (failed) return;

    // REQUESTS DURING THE CLEAR
    fork
      pulse_smp_reset(150.0);
      begin
        @(posedge rst_smp_n);
        wait_cycles(20);
        read_expect(coef_at(0, 0, 0, 0), 48'h0, "coefficient word read right after the clear");
        if (ready_low_at_start == 1'b0) fail("conflicts: cfg_rx_ready was high during the clear");
        write_word(coef_at(0, 1, 0, 1), 48'h4000);
      end
    join
    read_expect(coef_at(0, 1, 0, 1), 48'h4000, "coefficient word written during the clear");
    mirror[0][1][1] = 32'h4000;
    flush_checker();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [47:0] value;
    logic [7:0] status;
    longint first;
    longint second;
    logic [15:0] bad [18];
    startup();
    quiet = 1'b0;
    local_amplitude[0] = 100;
    local_amplitude[1] = 100;
    reply_stalls = 1;

    // COMMON REGISTERS
    read_word(A_TIMER, value);
    first = longint'(value[31:0]);
    if (value[47:32] != 16'h0) fail("TIMER bits [47:32] set");
    if (first < request_first_cycle - release_cycle - 8 || first > reply_first_cycle - release_cycle + 8)
      fail($sformatf("TIMER reads %0d, %0d cycles after the reset", first, request_last_cycle - release_cycle));
    wait_cycles(1000);
    read_word(A_TIMER, value);
    second = longint'(value[31:0]);
    if (second - first < 1000 || second - first > 1200) fail($sformatf("TIMER advanced by %0d over about 1100 cycles", second - first));
    gain_drive = 11;
    wait_cycles(4);
    read_expect(A_GAIN, 48'hb, "GAIN with agc_gain 11");
    gain_drive = 0;
    wait_cycles(4);
    read_expect(A_GAIN, 48'h0, "GAIN with agc_gain 0");
    expect_status(CMD_WRITE, A_ID, 48'h0, ST_DENIED);
    expect_status(CMD_WRITE, A_TIMER, 48'h0, ST_DENIED);
    expect_status(CMD_WRITE, A_GAIN, 48'h3, ST_DENIED);
    read_word(A_ID, value);
    if (value[31:24] != 8'hec) fail("ID changed by a write");

    for (int d = 0; d < 2; d++) begin
      // RESET VALUES
      check_reset_values(d);

      // READ-WRITE FIELDS
      write_word(reg_at(d, R_ALIGN), 48'hffff_ffff_ffff);
      read_expect(reg_at(d, R_ALIGN), 48'h1f, "ALIGN after writing all ones");
      write_word(reg_at(d, R_ALIGN), 48'h0);
      write_word(reg_at(d, R_SHIFT), 48'hffff_ffff_ffe5);
      read_expect(reg_at(d, R_SHIFT), 48'h05, "SHIFT after writing 0x...e5");
      write_word(reg_at(d, R_SHIFT), 48'h0);
      write_word(reg_at(d, R_CTRL), 48'hffff_ffff_fffe);
      read_expect(reg_at(d, R_CTRL), 48'h2, "CTRL after writing 0x...fe");
      write_word(reg_at(d, R_CTRL), 48'h0);
      read_expect(reg_at(d, R_CTRL), 48'h0, "CTRL after writing zero");
      write_word(reg_at(d, R_STATUS), 48'hffff_ffff_ffff);
      read_expect(reg_at(d, R_STATUS), 48'h0, "STATUS after writing all ones");

      // READ-ONLY REGISTERS
      expect_status(CMD_WRITE, reg_at(d, R_SELECT), 48'hffff, ST_DENIED);
      expect_status(CMD_WRITE, reg_at(d, R_SWAP_COUNT), 48'h5, ST_DENIED);
      expect_status(CMD_WRITE, reg_at(d, R_SWAP_TIME), 48'h5, ST_DENIED);
      expect_status(CMD_WRITE, reg_at(d, R_SAT0), 48'h5, ST_DENIED);
      expect_status(CMD_WRITE, reg_at(d, R_SAT1), 48'h5, ST_DENIED);
      expect_status(CMD_WRITE, reg_at(d, R_PENDING), 48'h5, ST_DENIED);
      expect_status(CMD_WRITE, reg_at(d, R_LAST_BLOCK), 48'h5, ST_DENIED);
      check_reset_values(d);

      // COMMIT AND PENDING
      write_word(reg_at(d, R_COMMIT), 48'hffff_fff3);
      read_expect(reg_at(d, R_COMMIT), 48'h0, "COMMIT reads zero");
      read_expect(reg_at(d, R_SELECT), 48'h8, "SELECT after COMMIT of gain 3");
      write_word(reg_at(d, R_COMMIT), 48'h13);
      read_expect(reg_at(d, R_SELECT), 48'h0, "SELECT after a second COMMIT of gain 3");
      write_word(coef_at(d, 1, 7, 2), 48'hffff_ff12_3456);
      read_expect(coef_at(d, 1, 7, 2), 48'h12_3456, "coefficient word after writing bits [47:24]");
      read_expect(reg_at(d, R_PENDING), 48'h80, "PENDING after a shadow write to gain 7");
      write_word(reg_at(d, R_COMMIT), 48'h7);
      read_expect(reg_at(d, R_PENDING), 48'h0, "PENDING after COMMIT of gain 7");
      read_expect(reg_at(d, R_SELECT), 48'h80, "SELECT after COMMIT of gain 7");
      expect_status(CMD_WRITE, coef_at(d, 1, 7, 2), 48'h1, ST_DENIED);
      read_expect(coef_at(d, 1, 7, 2), 48'h12_3456, "active word after a DENIED write");
      write_word(coef_at(d, 0, 7, 15), 48'h80_0000);
      read_expect(coef_at(d, 0, 7, 15), 48'h80_0000, "word of tap 15");
      read_expect(reg_at(d, R_PENDING), 48'h80, "PENDING after a write to the new shadow bank");
      write_word(reg_at(d, R_COMMIT), 48'h7);
      read_expect(reg_at(d, R_SELECT), 48'h0, "SELECT after the last COMMIT of gain 7");
      expect_status(CMD_WRITE, coef_at(d, 0, 0, 0), 48'h1, ST_DENIED);
      read_expect(coef_at(d, 0, 0, 0), 48'h0, "active word of gain 0");
      read_expect(coef_at(d, 1, 15, 15), 48'h0, "last coefficient word after the clear");

      // CAPTURE WINDOWS
      expect_status(CMD_WRITE, capture_at(d, 0, 5), 48'h1, ST_DENIED);
      expect_status(CMD_WRITE, capture_at(d, 1, 255), 48'h1, ST_DENIED);
      read_word(capture_at(d, 0, 0), value);
      if (value[47:40] != 8'h0) fail("capture word bits [47:40] set");
      read_word(capture_at(d, 1, 255), value);
      if (value[47:40] != 8'h0) fail("capture word bits [47:40] set");
    end

    // NO REQUEST BEFORE THE REPLY IS TAKEN
    send_request(CMD_READ, reg_at(0, R_ALIGN), 48'h0);
    cfg_rx_data = CMD_READ;
    cfg_rx_valid = 1'b1;
    repeat (30) begin
      @(posedge clk_mgmt);
      if (cfg_rx_ready) fail("cfg_rx_ready high while the previous reply had not been taken");
    end
    #1.0;
    cfg_rx_valid = 1'b0;
    recv_reply(status, value);
    if (status != ST_OK || value != 48'h0) fail("reply held back by the host came out wrong");

    // BAD COMMANDS
    expect_status(8'h00, reg_at(0, R_ALIGN), 48'h1f, ST_BAD_COMMAND);
    expect_status(8'h03, reg_at(0, R_ALIGN), 48'h1f, ST_BAD_COMMAND);
    expect_status(8'h81, reg_at(0, R_ALIGN), 48'h1f, ST_BAD_COMMAND);
    expect_status(8'h82, reg_at(0, R_ALIGN), 48'h1f, ST_BAD_COMMAND);
    expect_status(8'hff, reg_at(1, R_SHIFT), 48'h1f, ST_BAD_COMMAND);
    read_expect(reg_at(0, R_ALIGN), 48'h0, "ALIGN after bad commands");
    read_expect(reg_at(1, R_SHIFT), 48'h0, "SHIFT after a bad command");

    // BAD ADDRESSES
    bad = '{16'h0003, 16'h0004, 16'h00ff, 16'h0101 | 16'h0400, 16'h010c, 16'h010f, 16'h01ff, 16'h020c,
            16'h0300, 16'h0fff, 16'h1400, 16'h1fff, 16'h2400, 16'h3000, 16'h4101, 16'h8000, 16'h9201, 16'hffff};
    for (int i = 0; i < 18; i++) begin
      expect_status(CMD_READ, bad[i], 48'h0, ST_BAD_ADDRESS);
      expect_status(CMD_WRITE, bad[i], 48'h15, ST_BAD_ADDRESS);
    end
    read_expect(reg_at(0, R_ALIGN), 48'h0, "ALIGN after writes to bad addresses");
    read_expect(reg_at(1, R_ALIGN), 48'h0, "up ALIGN after writes to bad addresses");
    read_expect(coef_at(0, 0, 0, 1), 48'h0, "coefficient word after writes to bad addresses");
    reply_stalls = 0;

    // A BLOCK OF SATURATED SAMPLES
    // A constant full-scale ADC and an estimate of -1/512 saturate every residual, so SAT_COUNT reaches 512.
    for (int k = 0; k < 16; k++) scratch[k] = 0;
    scratch[0] = -1;
    states_from_coefficients(8192);
    write_shadow(0, 0, taps);
    commit(0, 0);
    set_shift(0, 31);
    local_amplitude[0] = 0;
    local_amplitude[1] = 0;
    local_level[0] = 511;
    local_level[1] = 300;
    wait_cycles(100);
    write_word(reg_at(0, R_CTRL), 1);
    wait_cycles(1500);
    write_word(reg_at(0, R_CTRL), 0);
    read_word(reg_at(0, R_SAT0), value);
    first = longint'(value);
    read_word(reg_at(0, R_SAT1), value);
    second = longint'(value);
    if (!((first == 512 && (second == 0 || second == 512)) || (second == 512 && first == 0)))
      fail($sformatf("SAT_COUNT0 %0d and SAT_COUNT1 %0d after blocks of saturated samples, expected 512 in the bank written", first, second));
    local_level[0] = 0;
    local_level[1] = 0;
    flush_checker();
  endtask

  // polls until the next update swap
  task automatic wait_swap(int d);
    int start;
    longint started;
    start = swaps_seen[d];
    started = cycle_now;
    while (swaps_seen[d] == start && !failed) begin
      poll_swap(d);
      if (cycle_now > started + 20000) fail($sformatf("%s: no update swap within 20000 cycles", dir_name(d)));
    end
  endtask

  // COMMIT UNDER TRAFFIC
  task automatic test_commit();
    logic [47:0] value;
    longint enabled;
    longint n0;
    int set_a;
    int set_b;
    longint commit_done;
    longint commit_sent;
    longint low;
    longint high;
    longint offset;
    longint target;
    longint executed;
    int bank;
    int old_state;
    int new_state;
    int attempts;
    int old_reads;
    int new_reads;
    startup();
    quiet = 1'b1;
    set_align(0, 5);
    set_shift(0, 3);

    // SET A IN USE
    scratch[0] = uniform_host(90, 140);
    for (int k = 1; k < 16; k++) scratch[k] = (next_host() & 1) ? uniform_host(10, 50) : -uniform_host(10, 50);
    states_from_coefficients(0);
    for (int k = 0; k < 16; k++) scratch_state[k] += uniform_host(0, 16383);
    write_shadow(0, 0, 16);
    commit(0, 0);
    set_a = latest_version[0][0];

    leak_delay[0] = 13;
    leak_taps[0][0] = 150;
    leak_taps[0][1] = -60;
    leak_taps[0][2] = 30;
    leak_on[0] = 1'b1;
    local_amplitude[0] = 120;
    local_amplitude[1] = 180;
    quiet = 1'b0;
    wait_cycles(2000);

    // SET B IN THE SHADOW BANK
    scratch[0] = -uniform_host(90, 140);
    for (int k = 1; k < 16; k++) scratch[k] = (next_host() & 1) ? uniform_host(10, 50) : -uniform_host(10, 50);
    states_from_coefficients(0);
    for (int k = 0; k < 16; k++) scratch_state[k] += uniform_host(0, 16383);
    write_shadow(0, 0, 16);
    read_expect(reg_at(0, R_PENDING), 48'h1, "PENDING after writing set B");

    // a block under set A is captured and in correlation when set B is committed
    write_word(reg_at(0, R_CTRL), 3);
    enabled = cycle_now;
    wait_until(enabled + 700);
    commit(0, 0);
    set_b = latest_version[0][0];
    commit_sent = request_first_cycle;
    commit_done = reply_last_cycle;
    read_expect(reg_at(0, R_PENDING), 48'h0, "PENDING after COMMIT of set B");
    do begin
      read_word(reg_at(0, R_CTRL), value);
      if (cycle_now > enabled + 40000) fail("commit: ADAPT still set 40000 cycles after SINGLE");
      if (failed) return;
    end while (value[0]);
    read_expect(reg_at(0, R_SWAP_COUNT), 48'h1, "SWAP_COUNT after COMMIT and one update");
    check_update(0, 0, 3, 0, commit_done - 400, n0);
    if (failed) return;
    if (!same_set(set_history[0][slot((n0 >>> 1) + 3)], set_b) || (n0 >>> 1) + 3 < version_first_use[set_b])
      fail($sformatf("commit: the update used a block captured under an older set (block at cycle %0d)", (n0 >>> 1) + 3));
    if (version_first_use[set_b] < 0 || version_first_use[set_a] < 0) fail("commit: the DAC did not show both sets");
    $display("commit: dn_dac_data went from set A to set B in cycle %0d (COMMIT sent from cycle %0d, answered by %0d), update block starts at cycle %0d",
             version_first_use[set_b], commit_sent, commit_done, (n0 >>> 1) + 3);

    // COEFFICIENT READS AGAINST UPDATE WRITES
    // Without SINGLE the updates of gain 0 follow at a steady spacing. A read of tap 1 in the shadow
    // bank, timed from the last swap, must return the state before the next update or the state that
    // it writes. Bisection of the offset brings the reads onto the cycle of that write.
    // swap records as check_update left them
    read_word(reg_at(0, R_SWAP_TIME), value);
    known_count[0] = 1;
    known_time[0] = longint'(value[31:0]);
    known_valid[0] = 1'b1;
    swaps_seen[0] = 1;
    measure_timer_offset();
    write_word(reg_at(0, R_CTRL), 1);
    last_poll[0] = cycle_now;
    wait_swap(0);
    low = 1200;
    high = 4000;
    old_reads = 0;
    new_reads = 0;
    attempts = 0;
    while (attempts < 16 && !failed) begin
      case (attempts)
        12: offset = low - 1;
        13: offset = low;
        14: offset = high;
        15: offset = high + 1;
        default: offset = (low + high) / 2;
      endcase
      target = known_time[0] + offset;
      if (target - timer_offset - 52 <= cycle_now) begin
        wait_swap(0);
        continue;
      end
      bank = 1 - int'(select_mirror[0][0]);
      old_state = mirror[0][bank][1];
      wait_until(target - timer_offset - 52);
      read_word(coef_at(0, bank, 0, 1), value);
      executed = request_last_cycle + timer_offset - known_time[0];
      wait_swap(0);
      new_state = mirror[0][bank][1];
      if (state_of(value) != old_state && state_of(value) != new_state)
        fail($sformatf("commit: read of tap 1 in bank %0d at swap + %0d returned %0d, neither the old state %0d nor the new %0d",
                       bank, executed, state_of(value), old_state, new_state));
      if (old_state != new_state) begin
        if (state_of(value) == old_state) begin
          old_reads++;
          if (attempts < 12) low = offset;
        end else begin
          new_reads++;
          if (attempts < 12) high = offset;
        end
      end
      $display("commit: tap 1 read at swap + %0d (aimed at %0d) returned the %0s state", executed, offset,
               old_state == new_state ? "unchanged" : state_of(value) == old_state ? "old" : "new");
      attempts++;
    end
    write_word(reg_at(0, R_CTRL), 0);
    poll_swap(0);
    if (old_reads == 0 || new_reads == 0 || high - low > 2)
      fail($sformatf("commit: reads of a shadow word did not meet the update's write (%0d old, %0d new, offsets %0d to %0d)",
                     old_reads, new_reads, low, high));
    $display("commit: shadow word reads from swap + %0d returned the old state, from swap + %0d the new one", low, high);
    flush_checker();
  endtask

  // RUN SELECTION
  string test_name;

  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "conflicts": watchdog_us = 2500.0;
      "workload": watchdog_us = 1500.0;
      "single": watchdog_us = 2500.0;
      "commit": watchdog_us = 1500.0;
      default: watchdog_us = 1200.0;
    endcase
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
  end

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "vectors": test_vectors();
      "single": test_single();
      "gain": test_gain();
      "smp_reset": test_smp_reset();
      "mgmt_reset": test_mgmt_reset();
      "conflicts": test_conflicts();
      "registers": test_registers();
      "commit": test_commit();
      default: fail($sformatf("unknown run +test=%s", name));
    endcase
    flush_checker();
    if (!failed) begin
      $display("%s: %0d dn and %0d up DAC samples checked against the sample equations, %0d dn and %0d up updates recomputed from the ports",
               name, checked[0], checked[1], updates_verified[0], updates_verified[1]);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
