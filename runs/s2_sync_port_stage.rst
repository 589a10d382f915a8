S2: port-register stage P in the top
====================================

After S1 the worst paths started at ``rst_n``, ``in_valid`` and ``in_ctrl`` and
ran through the beat acceptance into the trackers, the alignment registers and
the picker. We added stage P, which registers the ports with a shallow
pre-decode of the control beat, and moved the picker's pair compares one
cycle earlier. The latency became 6 cycles, within the limit of 7. Each row is
one placement of the top at SS in mode ``func`` on the same floorplan.

===  ============================================  =========  ==========  ==============================================
run  change                                        WNS (ps)   TNS (ps)    worst path
===  ============================================  =========  ==========  ==============================================
S1   none                                          -266.1     -57,197     ``rst_n`` -> ``pending_relative``
1    stage P, pair compares a cycle early          -30.5      -803        ``port_control`` -> accept -> tracker fraction
2    acceptance decoded in P                       -92.1      -574        tracker base -> picker -> ``pair_second``
3    merge steps twice                             -225.7     -10,219     dropped
4    held and stepped positions both registered    -16.9      -46.3       ``u_picker.pair_accept`` -> ``pending_relative``
5    stepping ahead of the select                  -39.8      -126        reverted
===  ============================================  =========  ==========  ==============================================

Run 4 is the committed RTL. Its five failing endpoints are all
``u_input.u_alignment.pending_relative`` (-16.9, -10.9, -8.0, -6.6 and -3.8
ps), fed by the picker's merge and by the takeover and track loads. The merge
cycle is fixed by the specification, so no cycle is left to add there. No
path from a port fails, and hold is +12.4 ps with an ideal clock. Run 2 also
picked up partition views rebuilt from a newer partition placement, so the
rows are not all on identical views. Small RTL changes moved the placed result
by 20 to 60 ps from run to run.

The top's own synthesized area grew from 5,936 to 5,990 um2 (+0.9%).
