023: repair margins on the enable and select/swap paths (trial)
===============================================================

Run 022 left the gate enables at +0.229 ns and the select and swap paths
at +0.378 ns, against +0.306 and +0.683 ns in release 1.1 (review cases P1
and P2). This trial repeated the repair stage on run 020's routed database
with three additions: a 4x buffer beside each gate enable driver whose gate
pin sees more than 0.5 ns of slew at the slow corner, a second setup pass
with 0.5 ns of setup uncertainty on the gates' clock pins and 0.85 ns on
the select and swap registers (session only; a pin uncertainty replaces the
clock's 0.2 ns), and a 16x buffer for an 8x tree buffer whose register pins
see more than 0.21 ns at the slow corner.

Outcome
-------

- The second setup pass with buffering allowed stopped with RSZ-0074 in
  the rebuffering of a net under the incremental route. The form kept in
  the flow only sizes cells (``-skip_buffering -skip_gate_cloning
  -skip_buffer_removal``).
- The trial of that form was stopped with the machine before it ended, and
  gave no figures. The form is in commit 39fde30 and was first measured in
  the release attempt of run 025.

Not run: sign-off of any database of this trial.
