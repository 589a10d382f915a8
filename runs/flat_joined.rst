Flat timing on one SPEF joined at the partition ports
=====================================================

Flat timing links the final netlists of both levels and times the four
``ppm_fold`` instances inside ``ppm_sync`` with the extracted parasitics of
both. After run S4 it had two forms, and they disagreed:

* Each partition's SPEF read with ``-path`` into its instance: 839 pins on
  nets through partition ports were listed without parasitics, and one scan
  hop missed hold by 0.4 ps at FF.
* One SPEF joined at the ports by ``scripts/target_flat_spef.py``: the top's
  mean clock arrival moved from 329.5 to 294.0 ps at FF, and 15 input ports
  missed hold by up to 24.5 ps.

We traced both net by net on copies of the sign-off outputs of runs F4 and S4,
at FF in mode ``func``. Both forms were wrong, for different reasons, and the
misses of both were artefacts.

Nets traced
-----------

We took one clock net and two data nets through partition ports:

* ``clknet_fold_west``, from ``clkbuf_fold_west`` in the top to ``clk`` of
  ``u_fold0`` and ``u_fold1``, where the partition's ``clk`` net feeds
  ``clkbuf_0_clk`` and ``delaybuf_9_clk``.
* ``net2912``, from ``place2912`` in the top to ``slot_data[5]`` of all four
  partitions, where it feeds ``hold3415``.
* ``scan_thread[54]``, from ``u_fold3/output1485`` on ``scan_out[6]`` to the
  top's ``input_data[4]_reg/SI``.

The wire capacitance is the one ``report_net`` gives at the driver. The delay
is the late rising wire delay from the driver to ``u_fold0/clkbuf_0_clk/A``,
``u_fold0/hold3415/A`` and ``input_data[4]_reg/SI``.

=====================  =====================  ==============  ==================  ==================
net                    extracted (fF),        ``-path``       joined before       joined after
                       top + partition sides                  the fix             the fix
=====================  =====================  ==============  ==================  ==================
``clknet_fold_west``   1.29 + 2 x 7.20        0 fF, 0 ps      11.28 fF, 6.1 ps    15.68 fF, 8.7 ps
``net2912``            30.89 + 4 x 0.17       28.97 fF, 0 ps  9.76 fF, 15.8 ps    31.58 fF, 68.3 ps
``scan_thread[54]``    23.86 + 0.11           0 fF, 0 ps      14.22 fF, 26.7 ps   23.97 fF, 42.5 ps
=====================  =====================  ==============  ==================  ==================

Joined form: coupling capacitance lost
--------------------------------------

Each coupling capacitance is listed in the sections of both nets it joins,
with its two nodes in the same order, and OpenSTA grounds it on the node of
the net being read. The joiner grounded it on the first node of the line,
which in about half of the lines is a node of the other net. OpenSTA then
makes that node inside the wrong net's network, with no resistor to it, and
its capacitance never reaches the driver. ``read_spef`` gave 3.8 million
warnings of this kind in one run::

    Warning 1653: build/targets/flat_FF.spef line 1685, _00022_:10 not connected to net _00023_.

This dropped about 26% of the extracted wire capacitance of each level,
29.7% on the top's clock nets and 24.8% on the partition's. Every clock ran
early. The late arrival at the top's registers fell from 350.6 to 313.5 ps on
average and at the partitions' from 335.7 to 301.4 ps. The port reference
(the mean of early and late arrivals at the top's registers) fell from 329.5
to 294.0 ps, which is the 35 ps shift.

The input budgets count from that reference. On ``in_data[5]`` the
reference's early arrival moved 33.9 ps (308.3 to 274.4 ps) and the path to
``u_input.port_data[5]_reg/D`` lost 16.7 of its 56.9 ps, while that
register's own clock moved only 20.5 ps (350.2 to 329.7 ps). Hold went from
+7.3 to -24.5 ps. The 15 input-port misses came from the joiner, not the
design.

``-path`` form: the second read
-------------------------------

Read once, the top's SPEF followed by ``read_spef -path`` for each instance
joins the files at the ports in this OpenSTA. On the three nets it gave the
same capacitance and wire delays as the fixed joined file. The script reads
its parasitics again after the SDC, and in this form it read only the top's
file again, since a second ``-path`` read adds the partitions' capacitance
twice. A read replaces the whole network of every net it names, so each port
net went back to its top side alone, with its loads inside the partitions
outside the network::

    Found 323 partially unannotated drivers.
     _21944_/Y
      u_fold2/hold3524/A

The 323 drivers and their 516 loads were the 839 pins. OpenSTA timed these
nets with no wire delay, and ``clknet_fold_west`` and ``scan_thread[54]``
with no wire capacitance at all (``clkbuf_fold_west`` drove 4.4 to 5.6 fF of
pins against 20.1 to 21.2 fF). The partitions' clocks came in early. At FF
``u_fold0/clkbuf_0_clk/Y`` switched at 177.2 ps against 192.4 ps, and the
partitions' mean was 13.6 ps early (322.1 against 335.7 ps).

Two results of run S4's flat timing follow from this:

* The 0.4 ps hold miss of the scan hop from ``u_fold3`` into
  ``input_data[4]_reg/SI``. Its launch clock was 13.8 ps early (278.8
  against 292.6 ps) and the 24 fF wire on ``scan_thread[54]`` (37.9 ps) was
  missing. With both, the hop holds with +66.8 ps.
* The worst setup path at SS, inside ``u_fold0``
  (``g_group[2].u_group.dump_reg`` to ``bin_values[367]_reg``, +24.6 ps). The
  partition's clock splits at its ``clk`` port into ``delaybuf_9_clk`` and
  ``clkbuf_0_clk``, so the port net's wire is not common to the two branches.
  With it the capture branch gains 20.9 ps and the launch branch 16.5 ps, and
  the path has +29.3 ps.

Fix
---

* The joiner grounds each coupling capacitance on the node of the net whose
  section lists it, as OpenSTA does with the original files. It then checks
  every net it writes: every node must be the net's own, and the capacitance
  must add up to the extractor's totals for the parts it was joined from. It
  also fails when a subnode number would collide with the renumbering of the
  partition sides. With the old grounding put back in a local copy, the check
  fails::

      FAIL _00053_ holds 5 nodes of other nets, first _00036_:10
      FAIL build/flat_dev/probe/first_node.spef: 133415 nets do not hold exactly their own extracted capacitance

* ``scripts/flat_timing.tcl`` reads only the joined file (or none, for
  estimates). The ``-path`` form is removed. Read once or twice, the joined
  file gave identical reports on the traced nets, their paths, the mean clock
  arrivals and the worst hold paths, so the second read after the SDC stays.
* The annotation check parses ``report_parasitic_annotation
  -report_unannotated`` in full. A driver with loads and no parasitics and a
  driver with any load outside its network are faults, port nets included, and
  both counts are printed. The 2,721 drivers without a load (spare cells and
  unused outputs) are counted apart.
* ``make targets-flat-*`` time the joined file. ``make targets-flat-corrupt``
  leaves ``scan_thread[54]`` out of a joined file and passes only when the
  script fails on that net::

      left out scan_thread\[54\] with its side in 1 partition instances
      FIGURE unannotated_drivers_loaded 1 FAIL
      unannotated driver u_fold3/output1485/Y (net scan_thread[54], 1 loads)
      FAIL 1 drivers with loads carry no parasitics

Results
-------

``make targets-flat`` on commit be5935b, on copies of the sign-off outputs of
runs F4 and S4, with the SDC's 27 ps setup and 8 ps hold uncertainty and 5%
OCV. Every loaded driver is annotated. Slack and TNS are in ps. The top's
SDC changed between the SS and FF runs (commit dd14e19), in the derate of the
partition's Liberty view only. Flat timing holds no such cell and warns that
the line matches nothing, so the figures do not depend on it.

======  =====  ==================  =========  =========  =========  =========  ==========================
corner  mode   form                setup WNS  setup TNS  hold WNS   hold TNS   misses
======  =====  ==================  =========  =========  =========  =========  ==========================
SS      func   ``-path``, S4       +24.6      0          +9.8       0          none
SS      func   joined              +29.2      0          +9.8       0          none
SS      shift  ``-path``, S4       +9,115.6   0          +9.8       0          none
SS      shift  joined              +9,120.2   0          +9.8       0          none
FF      func   ``-path``, S4       +228.5     0          -0.4       -0.4       1, partition to top
FF      func   joined, before fix  +281.5     0          -24.5      -99.0      15, top to top (input ports)
FF      func   joined              +228.5     0          +2.8       0          none
FF      shift  ``-path``, S4       +9,319.5   0          -0.4       -0.4       1, partition to top
FF      shift  joined              +9,319.5   0          +2.8       0          none
======  =====  ==================  =========  =========  =========  =========  ==========================

The clock balance is the same in both modes. The means are of the late
arrival at the top's 2,630 and the partitions' 19,706 clocked register pins.
The offset is the partitions' mean minus the top's, and the widest pair is the
top's latest arrival against the partitions' earliest, or the reverse.

======  ==================  ============  =================  ===========  ===========
corner  form                top mean      partitions' mean   offset       widest pair
======  ==================  ============  =================  ===========  ===========
SS      ``-path``, S4       569.4 ps      531.4 ps           -38.0 ps     190.7 ps
SS      joined              569.4 ps      552.5 ps           -16.9 ps     175.6 ps
FF      ``-path``, S4       350.6 ps      322.1 ps           -28.4 ps     121.1 ps
FF      joined, before fix  313.5 ps      301.4 ps           -12.1 ps     101.1 ps
FF      joined              350.6 ps      335.7 ps           -14.8 ps     113.1 ps
======  ==================  ============  =================  ===========  ===========

The joined form finds no miss at either level. The worst paths are the top's
own, as in its sign-off: setup +29.2 ps at SS from ``input_data[54]_reg`` to
``response_data[8]_reg``, and hold +2.8 ps at FF from
``u_fold_sram.u_peak_a.word_best[5]_reg`` to
``u_fold_sram.buffer_word[327]_reg/SI``. The partitions' registers are
clocked 14.8 ps (FF) and 16.9 ps (SS) ahead of the top's on average. The
excerpts of these runs are no longer kept. The flat timing target now writes
one for each mode and corner, with the worst paths in full and the clock
arrivals, named by design, run and commit
(``excerpts/flat_{closed,changed}_{SS,FF}_{func,shift}.txt``).

Not checked
-----------

* The SS, TT and FF SPEF files of each level are the same file (equal
  checksums), so the two corners differ in their cell libraries only.
* The arrival at each partition output, flat against the partition's Liberty
  view, was not measured here.
* The placed flat timing (``make targets-flat-placed``) was not run again. Its
  placement SPEF files carry no coupling capacitance, and the fixed joiner
  writes the same file from them as before.
