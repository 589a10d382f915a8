S9: the top on F9 (not finished)
================================

``make sync-final`` at 8 threads on F9's views, from the content of commit
259bbe6 (the repeatable tree stage of run R1 and the hold ECO in rounds),
started at 22:51 UTC on 2026-12-27. The run was still in its hold ECO when
this record was written, so S9 has no sign-off.

===============================  ==========  ==========
figure                           S7 (on F8)  S9 (on F9)
===============================  ==========  ==========
cells mirrored, tree stage       9,519       9,503
setup at SS, global route        +24.9 ps    +25.4 ps
hold at FF, global route         +9.6 ps     +10.0 ps
markers, detailed route          0           0
setup, routed and extracted      +31.9 ps    +32.0 ps
hold, routed and extracted       -1.4 ps     +1.9 ps
cells added by the hold ECO      19          4
nets changed by the hold ECO     34          8
===============================  ==========  ==========

With F9 holding its outputs to the new minimums, the top's hold ECO found
one hold miss and four slew misses (3 buffers in 4 nets, 1 hold buffer),
against 17 hold and 2 slew repairs on S7.

Stage checksums (first 8 digits of md5), for the rebuild of release 1.2 to
compare with:

==================  ========
database            md5
==================  ========
3_scan.odb          2df924bf
4_cts_1_tree.odb    d3488a4c
4_cts_2_balanced    dd1a85c1
4_cts.odb           6b4cacdb
5_1_grt.odb         b123d944
5_route.odb         7e949f94
==================  ========

Hold ECO rounds
---------------

=====  ===========================  ===============  ======================================  ======
round  nets routed                  markers by pass  end                                     wall
=====  ===========================  ===============  ======================================  ======
1      8 changed                    463, 353         DRT-1231 at                             1527 s
                                                     ``u_fold_sram.buffer_word[426]_reg/SI``
                                                     and ``buffer_word[277]_reg/SI``
2      8 and ``_02820_``,           463, 353         DRT-1231 at ``beat_data[124]_reg/SE``   about
       ``_02966_``                                                                           1500 s
=====  ===========================  ===============  ======================================  ======

Each round so far stopped on a pin without an access point on a net that
the ECO did not touch, a different pin each time, and each stop costs a
session of 25 minutes, since the router visits the whole level in its first
passes. The stage allows four rounds before it routes every net again.

Not done
--------

- The hold ECO, the final database, sign-off, the own checks and the
  budget check on S9 had not finished when this record was written.
- The late change on F9 (E5) failed to route (record
  ``f9_fold_budgets.rst``), so there is no changed top on F9.
