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

S7's routed setup is 16.9 ps above S6's. Its worst path was not read.

Hold ECO
--------

The ECO repaired slew on 2 nets and hold at 17 endpoints in mode ``func``
(shift read +4.0 ps and needed nothing), 19 cells and 34 nets in all. The
partition's ECOs had routed such changes in three or four passes. The top's
did not converge::

    pass   markers   of which metal spacing on M1, M2
    0      796       254, 422
    1      716
    2      1,172     395, 652
    3      1,091

Almost all markers are metal spacing on M1 and M2, which the router's full
run on the same database cleared in five passes (8,798, 1,143, 694, 6, 0).
The cause is not found. The new cells sit under wiring that the ECO keeps,
and at the top that wiring includes the slot bus and the clock trunk in the
channels, which may leave the router too little room, but no marker location
was read, since the router writes its report only at its end.

Not done
--------

* S7 has no final database and is not signed off. The stage needs a way out
  when kept wires do not converge, such as routing every signal net again
  after a few passes, as the ECO did before.
* The changed top on F8 has not been built.
