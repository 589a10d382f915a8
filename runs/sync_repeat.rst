R1: the top's tree stage repeats
================================

Three builds of the top from one ``3_scan.odb`` (md5 d8957b03) gave three
``4_cts.odb`` files: S7's, S8's in the release 1.1 checkout and a third in
another clean checkout. ``4_cts_1_tree.odb`` (7bc0cb04) and
``4_cts_2_balanced.odb`` (06bacb74) were the same in all three, so the stage
parted after the balance. The record of release 1.1 blamed the mirroring
step, but the third build mirrored as many cells as S7 and still parted from
it by global route.

Trace
-----

The stage was run from the same input at 8 threads with a database written
after each step. A dummy environment variable of varying length moved the
heap layout between runs. Figures are the first 8 digits of each md5.

=================  ========  ========  ===========  ===========  ============
step               t1        t2        t3 (pad 17)  u1 (fix 1)   v2 (fix 1,
                                                                 pad 333)
=================  ========  ========  ===========  ===========  ============
dangling removed   8013f34c  8013f34c  140bf13a     n/a          n/a
chains stitched    683ffb76  683ffb76  f6256b70     87249738     87249738
setup repair       dab7e83b  dab7e83b  e56bd1c5     c72acc5c     c72acc5c
hold repairs       a6c3317a  a6c3317a  ee347bdd     149eee6e     149eee6e
detailed place     a5251597  a5251597  cd99fdae     c744284b     c744284b
mirroring          10a64181  10a64181  6b5b3cdf     fb47a3da     aa3b4165
cells mirrored     9,518     9,518     9,519        9,518        9,519
=================  ========  ========  ===========  ===========  ============

Two causes show in the table.

- The scan reorder removed the nets that it left without loads in the order
  of their sorted handles. A handle holds the object's address, which
  changes with the heap layout. The 19 nets took 52 nets and 52 buffers with
  them, and the order of removal decides which freed ids the repair buffers
  get. Both repairs built the same buffers in the same places, only under
  other ids, and the ids set the cell order of every later step. S7's
  ``4_cts.odb`` has the same cells, places, orientations and pins as the
  fixed run below and differs from it in 104 instance ids.
- ``optimize_mirroring`` takes the nets from a hash table keyed by address
  and sorts them by half-perimeter wirelength with a sort that is not stable,
  as its source in the OpenROAD repository shows. Nets of equal length come
  in an order that changes between runs, and the greedy pass then mirrors
  9,518 or 9,519 cells (``_28188_`` in MX or R180). It is no thread effect,
  and a session of its own would not help, since the addresses change in
  every session.

Fix
---

``flow/ppm_sync/cts.tcl`` removes the dangling nets in order of name, each
looked up again by name. The mirroring runs in the script with the tool's
rules: supply, special and nets of over 100 pins are left out, a core cell
that is not fixed and sits on the edge of a net's box is a candidate, and it
is mirrored about y unless the wirelength of its nets grows. The nets go in
order of wirelength and then of id. On the same database the tool reports
194,438.8 um after mirroring and the script's pass gives 194,438.809 um with
9,519 cells. It takes 6 s.

Four runs with environments of 0, 333, 7 and 1,000 extra characters, two of
them side by side at 8 threads each on a loaded machine:

==================  ========  ========  ========  ========
database            r1        r2        r3        r4
==================  ========  ========  ========  ========
4_cts_1_tree        7bc0cb04  7bc0cb04  7bc0cb04  7bc0cb04
4_cts_2_balanced    06bacb74  06bacb74  06bacb74  06bacb74
4_cts               aa3b4165  aa3b4165  aa3b4165  aa3b4165
5_1_grt             dff9e2ef  dff9e2ef  dff9e2ef  dff9e2ef
==================  ========  ========  ========  ========

A fifth global route from the same ``4_cts`` also gave dff9e2ef. Global
route reads setup +24.9 ps and hold +9.6 ps, as S7 did.

Not covered
-----------

- The partition's tree stage (``flow/common/cts.tcl``) and the placement
  repair of both levels (``flow/common/repair.tcl``) still call
  ``optimize_mirroring``. The partition has come out byte for byte in every
  rebuild so far (F8 in three checkouts), and the top's placement gave the
  same ``3_place.odb`` in all three builds, but the same hazard is there.
- Detailed routing and the hold ECO were not part of this repeat. Their
  repeat is judged on the release's rebuild, stage by stage, by the
  checksums in its record.
