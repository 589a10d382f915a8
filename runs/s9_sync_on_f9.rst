S9: the top on F9
=================

``make sync-final`` at 8 threads on F9's views, from the content of commit
259bbe6 (the repeatable tree stage of run R1 and the hold ECO in rounds),
started at 22:51 UTC on 2026-12-27. Its hold ECO ended at 01:12 UTC and
``make sync-final`` at 01:15. ``signoff run signoff/ppm_sync.toml -j 8``
then gave::

    SIGNOFF PASS ppm_sync: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with setup +31.6 ps at SS, hold +4.0 ps at FF and +13.6 ps at SS, 26,148
placed cells and 84.7 mW, and the record check (17 items) within
``runs/signoff.csv``. The lock check is not applicable in the build's
separate checkout; ``signoff lock`` on main gave LOCK PASS.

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
2      8 and ``_02820_``,           463, 353         DRT-1231 at ``beat_data[124]_reg/SE``   1492 s
       ``_02966_``
3      8 and 3 kept                 469, 353, 353,   clean                                   1807 s
                                    10, 0
=====  ===========================  ===============  ======================================  ======

The first two rounds each stopped on a pin without an access point on a net
that the ECO did not touch, a different pin each time, and each stop cost a
session of 25 minutes, since the router visits the whole level in its first
passes. The third routed the 8 changed nets and the 3 nets behind the stops
clean, with no kept net named by a marker. The stage's own extraction after
it reads::

    hold ECO, routed: mode func at slow, setup 32.1 ps, hold 6.9 ps
    hold ECO, routed: mode func at fast, setup 225.5 ps, hold 3.8 ps
    hold ECO, routed: mode shift at slow, setup 9118.9 ps, hold 16.6 ps
    hold ECO, routed: mode shift at fast, setup 9308.6 ps, hold 7.2 ps

so FF hold ends above the 3 ps repair margin. The stage took about 80 minutes,
against about 50 for routing every net again.

Port budgets on S9
------------------

``scripts/port_budgets.tcl`` on S9 with its sign-off extraction, run by
hand at 3 threads while sign-off was still running its last groups. At FF
every pin lies within its budget in both modes. At SS five pins are over
their -max budget in both modes::

    FAIL u_fold0/rst_n input: top max 473.1, min 404.6 ps against budget max 425.0000, min 125.0000 ps
    FAIL u_fold0/slot_data[7] input: top max 511.3, min 443.3 ps against budget max 475.0000, min 20.0000 ps
    FAIL u_fold2/rst_n input: top max 499.5, min 421.3 ps against budget max 425.0000, min 125.0000 ps
    FAIL port budgets, mode func, corner SS: 5 partition pins outside their budgets

(``u_fold1`` as ``u_fold0``.) On S7 the same groups read 396.3 and 448.4 ps.
The top closes its timing against the partition's views, which carry the
partition's own slack behind each pin and not its budget, so a rebuild of
the top may spend up to that slack on its side of a port, and here it spent
75 ps on ``rst_n`` and 63 ps on ``slot_data[7]``. The 25 ps margin does not
cover that. Widening the budgets after each top build would chase the
top. The cure is for the top to be held to the budgets themselves, for
example by views whose input and output checks are written from the
budgets. That was not done in this session.

Not done
--------

- The own checks (flat timing, IR sum, scan shift, four-state run) were not
  run on S9, and the budget check fails at SS (above).
- The late change on F9 (E5) failed to route (record
  ``f9_fold_budgets.rst``), so there is no changed top on F9.
