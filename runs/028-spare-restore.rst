028: spare flops restored after repair (8aecc46)
================================================

``make final`` of 8aecc46 from run 027's synthesis, at 8 threads. The
placement stage now restores the spare flops after its repair (one flop
restored), the repair stage repairs load and slew on the routed parasitics
and repeats its routed hold round until +0.03 ns.

The flow's final report failed setup in the scan enable tree:

.. code-block:: text

   Setup WNS -0.685 ns, TNS -189.0 ns at the slow corner
   Hold WNS 0.046 ns, TNS 0.0 ns at the fast corner
   u_dn.u_sub.adc_pair[7]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    6.25    6.94   -0.69 (VIOLATED)

The path runs from ``scan_en`` under the flow constraints' bound of one
``clk_smp`` period, which keeps the tree fast enough to shift. Sign-off's
modes hold ``scan_en`` constant, so the miss is the flow's own. Its cause
is a buffer that the new load repair made:

.. code-block:: text

     8    0.18    1.11    0.87    4.52 ^ fanout15925/X (sg13g2_buf_1)

The repair stage reads the extracted parasitics of the routed nets, and a
net that the load repair makes has none, so the timer saw the new 1x
buffer drive bare pins and the setup repair that followed left it. Once
routed it drove 0.18 pF with 1.11 ns of slew.

Fix (215f766): after the load repair, every net is estimated from
placement and the extracted figures are read over the estimates, as the
routed hold rounds already did. Run 029 starts from this run's routed
database.

Not run: sign-off of this database.
