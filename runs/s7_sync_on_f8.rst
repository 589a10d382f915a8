S7: the top on F8
=================

``make sync-final`` at 8 threads on F8's views (commit c5d50e4), with the
flow of S6 and the hold ECO that routes only the nets it changes. F8's mean
register arrival is 1.8 ps later than F6's at SS and 1.3 ps at FF, and the
top balances on the figures in the views.

=================================  ==========  ==========
figure                             S6 (on F6)  S7 (on F8)
=================================  ==========  ==========
setup at SS, global route          +22.3 ps    +24.9 ps
hold at FF, global route           +9.9 ps     +9.6 ps
markers, detailed route            0           0
setup at SS, routed and extracted  +15.0 ps    +31.9 ps
hold at FF, routed and extracted   -2.6 ps     -1.4 ps
=================================  ==========  ==========

S7's routed setup is 16.9 ps above S6's. Its worst path was not read at this stage;
the final's is read below (Worst setup path).

Hold ECO
--------

The ECO repaired slew on 2 nets and hold at 17 endpoints in mode ``func``
(shift read +4.0 ps and needed nothing), 19 cells and 34 nets in all. The
partition's ECOs had routed such changes in three or four passes. At the top
the router stopped twice on a pin without an access point on a net that the
ECO had not touched (DRT-1231 at ``best_phase[30]_reg/SE``, then at
``u_corr_b.input_data[59]_reg/SI``), and the stage removed that net's wires
each time and ran again. The third run did not converge::

    attempt 2:  796, 716 markers, then DRT-1231
    attempt 3:  1,172, 1,091, 1,091, 718, then 716 in every pass to the 64th

The stage then stopped on its own check (``716 routing markers remain after
the hold ECO``). The marker report shows what is left:

================================  =======
nets in the marker                markers
================================  =======
clock net and VDD or VSS          601
clock net and signal net          72
two signal nets                   27
other                             16
================================  =======

Of the markers, 435 are on M2 and 254 on M1, and 125 clock nets take part,
62 of them the first net below a clock gate or tree root (``clknet_0_*``).
None of these clock nets was touched by the ECO, and the router's full run
on the same database had left them clean (8,798, 1,143, 694, 6 and 0
markers). So the ECO's router judges the kept clock wires against the rails
by rules that the full run did not apply to them. The tree builder gives its
root nets a non-default rule with double spacing, which would fit, but this
was not checked. A scratch run of the same steps at 6 threads, stopped
after two passes of its second attempt, also read 716 markers with the same
split.

Second hold ECO
---------------

Scratch runs of the stage on the same routed database, at 8 threads unless
said, looked for the cause. Each made the same repair (19 cells, 34 nets).

======================================================  ==========================================
try                                                     markers at the end
======================================================  ==========================================
kept nets give up their non-default rule (130 nets:     28 from the 5th pass to the 64th; none
tree roots and clock gate outputs)                      between a clock net and a rail
the same session: every signal net (26,457) loses its   the same 28 at the same places
wires and is routed again on the same guides
the same session: a new global route from the start     the same 28 at the same places
(no overflow, 12.8% of the resources used), then every
signal net routed again
one free site beside each new cell                      32, mostly at the same places
the router's rip-up order changed (``-or_seed 1``)      the same 28 at the same places
a session of its own, reading the database after the    8,414, 1,094, 735, 24, 3, 3, 0
ECO's global route with every signal wire removed
(6 threads)
======================================================  ==========================================

Every one of the 28 markers names a net of a new cell: 15 shorts, 10
end-of-line keep-outs, one end-of-line spacing, one metal spacing and one
cut spacing, on M2 to M4, in the east strip and the channel between the
east partitions. The router stopped once on DRT-1231 at
``best_phase[30]_reg/SE`` in every try that kept wires, also with the free
sites. So the cause lies in what the router keeps from its first run in a
session, its pin access for example; the kept wires and the guides are not
the cause. It was not traced further.

The first try also explains the 601 markers of the first ECO: the tree's
root nets and the clock gates' outputs carry a rule of double spacing,
which the router that laid them met except where it reached their pins
next to a rail, while the router that read the wires back judged those
reaches by the rule.

The stage now has three steps: extraction, the repair with the routing of
the changed nets, and routing every signal net again in a session of its
own where the level asks for it or where the second step leaves markers.
The top asks for it (``eco_route all`` in ``flow/ppm_sync/eco.tcl``); the
partition routes only the changed nets, and its ECO gives the same database
as before, byte for byte (F8). The rule change of the first try is not
kept, since the top no longer routes with kept wires.

Final and sign-off
------------------

``make sync-final`` on the stage of commit abff652, at 8 threads: the repair
as before (19 cells), then every signal net routed again in a session of its
own: 8,820, 1,176, 854, 16, 3, 3 and 0 markers. The partition's ECO was run
again for the new stage script and gave F8's database byte for byte, so its
views and the top's inputs stayed the same.

==============================  ================  ================
figure (extracted, final)       S6 (on F6)        S7 (on F8)
==============================  ================  ================
setup at SS, mode func          +14.5 ps          +34.1 ps
hold at FF, mode func           +2.4 ps           +3.7 ps
hold at SS, mode func                             +1.3 ps
hold at FF, mode shift                            +6.6 ps
hold buffers                    861               1,081
power on the workload           86.5 mW           84.7 mW
==============================  ================  ================

The 1,081 hold buffers (``scripts/hold_buffer_classes.py``) are 711 on
functional paths, 210 on port paths, 111 on scan hops between clock nets,
49 on partition paths and none at the SRAM. Setup came out 2.2 ps above the
routed +31.9 ps.

* ``signoff run signoff/ppm_sync.toml --record``: SIGNOFF PASS with 29
  checks (``excerpts/s7_ppm_sync_signoff.txt``).
* ``make sync-eco-late`` and ``signoff run signoff/ppm_sync_eco.toml
  --record``, the top with the changed partition E4: SIGNOFF PASS with 29
  checks (``excerpts/s7e_ppm_sync_eco_signoff.txt``).
* ``make -k targets`` on S7 and F8: every check passes
  (``excerpts/s7_targets.txt``). Flat timing: setup +22.8 ps at SS and hold
  +0.3 ps at SS and +4.2 ps at FF, in both modes; mean clock offset of the
  partitions against the top +3.9 ps at SS and -1.5 ps at FF. Static IR
  drop summed over both levels 1.649% on VDD and 1.589% on VSS; SLVT share
  of the top 1.50% (395 cells).
* Scan shift simulation of the top: 12 chains of 1,857 to 1,862 flops
  shift (``excerpts/s7_scan_sim.txt``). Four-state run on both sign-off
  netlists: pass (``excerpts/s7_xprop.txt``).

The flat hold of +0.3 ps at SS is thin. Its path is a top input:
``in_data[49]`` through a hold buffer and an input buffer to
``u_input.port_data[49]_reg/D``, launched at the port's reference clock
arrival (502.4 ps) and captured at 576.7 ps with 8 ps of uncertainty. It
was not repaired further.

.. image:: images/s7_sync_routed.png

Worst setup path
----------------

The worst setup path of S7 at SS in mode ``func`` (sign-off report
``timing/func/SS/setup.rpt``, +34.1 ps) runs inside the marker fold's peak
search, from ``u_fold_sram.u_peak_a.group_best_q[2][11]_reg`` to
``u_fold_sram.u_peak_a.word_best[0]_reg``: 16 cells, 803 ps from clock to
data. Both registers hang on the register strip's tree; the capture leaf
arrives 64 ps before the launch leaf, of which the common path gives back
54.7 ps. The next four of the report's five paths lie within 5 ps: two from
``order[0]_reg`` to the input alignment's ``pending_relative`` registers
(+36.4 and +38.2 ps) and two from the fold SRAM's read register
``port_data`` into the peak search (+36.6 and +39.1 ps). S6's worst path
(+14.5 ps) began at ``u_fold_sram.port_data[4]_reg``, whose output also
drove a long scan hop; S7's report does not hold that register.

Routing the changed nets in a session of their own
--------------------------------------------------

Two more scratch tries at 4 threads, after the S7 records, asked whether a
session of its own is what clears the 28 markers. Each ran the repair step
of the stage on S7's routed database (the same 19 cells and 34 nets), wrote
the database with only those 34 nets' wires removed, and routed it in a
new session.

===================================================  ===================================================
try                                                  markers
===================================================  ===================================================
a session of its own, every other wire kept          DRT-1231 at ``best_phase[30]_reg/SE`` as before,
                                                     then 796 and 716 (stopped after the second pass;
                                                     the first ECO read 796, 716 and 716 to the 64th)
the same, with the kept nets' non-default rule       DRT-1231 as before, then 104, 29, 29 and 28 in
cleared (130 nets)                                   each of the 42 passes after, at the same 28
                                                     places as in each try of one session
the same database as the second try, where also the  216, 6 and 0 (no DRT-1231)
17 kept nets named in its 28 markers and the net of
DRT-1231 (``net3804``) lose their wires
===================================================  ===================================================

So a session of its own does not clear the markers while the other nets'
wires are kept. What clears them is removing the wires of the kept nets
that the markers name, next to the new cells: with those 18 nets and the 34
changed nets routed, and every other signal net kept, the third try routed
clean in three passes. The comment in the stage that names the
router's state from its first run in a session as the likely cause is
contradicted by these tries: the markers come with the kept wires around
the new cells, in any session, and the router does not rip those wires up
by itself. Why it does not was not traced.

An incremental stage at the top would therefore route the changed nets,
then remove the wires of the kept nets named in the markers (and of any net
behind DRT-1231) and route again in a session of its own. It was not made
part of the flow, because it saves little time at the top: the router
visits the whole level in its first pass either way. The two routes of the
second and third tries took 1.2 h and 1.3 h of processor time at 4 threads
(18 and 20 minutes), besides the first try's stop on DRT-1231 after 14
minutes, against 4.6 h (44.5 minutes at 8 threads) for routing every net
again in S7. The stage is unchanged; its kept wires would be the gain.
Log lines are in ``excerpts/s7_eco_own_session.txt``.

Hold ECO in rounds
------------------

After release 1.1 the stage got rounds of one route a session, with the
kept nets that a round's markers or a DRT-1231 stop name routed again in the
next round, and routing every net only as the fallback (commit 259bbe6). On
S7's routed database at 8 threads, from the same repair (17 hold and 2
slew buffers, 34 changed nets):

=====  ====================  ======================  ==================================  ======
round  nets routed           markers by pass         end                                 wall
=====  ====================  ======================  ==================================  ======
1      34 changed            first pass unfinished   DRT-1231 at ``best_phase[30]_reg``  814 s
2      34 and ``net3804``    455, 375                DRT-1231 at ``u_corr_b``            1698 s
                                                     ``.input_data[59]_reg/SI``
3      34 and 2              456, 375, 375, 2, 0     clean                               2014 s
=====  ====================  ======================  ==================================  ======

No round named a kept net through its markers: with the two nets behind
the DRT-1231 stops routed again, the changed nets came out clean. So the
28 and 716 markers of the tries above did not come with the kept wires.
In each of those tries the first route had stopped on DRT-1231 and the
second ran in the same session, and a second ``detailed_route`` in one
session goes on from the router's own copy of the design: in the first
ECO, attempt 2 began with the 341 markers at which attempt 1 had stopped.
The reading above is corrected by this run. A run at 4 threads gave the
same database byte for byte.

The stage took 78 minutes in all on a loaded machine, against about 50 for
routing every net again, because each DRT-1231 stop costs a session of its
own. Hold at FF after extraction reads +1.8 ps, under the 3 ps repair
margin, at ``u_output.status_data[17]_reg/D``, ``status_data[50]_reg/SI``
(+1.9 ps) and ``u_fold_sram.input_last_reg/D`` (+2.2 ps). They read +3.0,
+3.5 and +3.1 ps before the repair, which left them alone, and their capture
clock arrives 0.9 to 1.6 ps later after routing; the leaf stage of
``status_data[17]`` is 1.8 ps slower. Coupling to the new wires beside the
kept leaf wires is the likely cause, but it was not traced. The rip-up path
was exercised only on the 28-marker report of the second try, where it named
the same 17 kept nets, and a report with one bad line stopped the step
("marker 2 cannot be read").

Not done
--------

* S7 and its changed top have not run from a clean checkout.
* The first hold ECO of S7 routed every net again. The stage in rounds
  (above) routes only the changed nets and the two behind DRT-1231, but it
  was not the stage that made S7's final database.
