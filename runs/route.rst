Routing trial
=============

Run ``route trial``: global and detailed routing of clock-tree run 3's
database (RTL ``3d0f2f4``, before the SRAM buffers moved into the channels),
4 threads, in a folder of its own. It was run to judge congestion and the
router's time and memory ahead of the release build.

Global routing found no overflow on any layer. Usage peaked at 38.5% on M2,
and M7 carried almost nothing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              744882        286759           38.50%             0 /  0 /  0
    M3              982686        295358           30.06%             0 /  0 /  0
    M4              757804        161647           21.33%             0 /  0 /  0
    M5              810602         92003           11.35%             0 /  0 /  0
    M6              678823         91495           13.48%             0 /  0 /  0
    M7              681390          8326            1.22%             0 /  0 /  0
    Total          4656187        935588           20.09%             0 /  0 /  0

The stage took 15.5 minutes, of which pin access took 8. Repair on the
global-route parasitics resized 23 cells for setup (WNS +1.6 ps at SS) and
added 274 hold buffers (WNS +10.0 ps at FF with the 10 ps margin).

Detailed routing was stopped at 60% of its first iteration, after 31
minutes, with 12,691 violations open (normal for the first pass) and 21.5 GB
in use. A second router at 8 threads alongside it would have risked the
machine's 47 GB, and the release build was about to reach that stage.
Nothing was learned about the router's convergence here.

Timing ECO on a routed database
-------------------------------

``flow/eco.tcl`` runs after detailed routing and times the database on
extracted parasitics. We tried it on the flow's own ``gcd`` example with
its clock cut to 260 ps, so that it had misses to repair. Repairing in
place on the routed database failed in four ways:

* ``repair_timing`` with no global-route session crashed in
  ``grt::GlobalRouter::addDirtyNet`` on the first resize.
* With ``global_route -start_incremental`` alone, or after ``read_guides``,
  it stopped on RSZ-0074 (no global route for a net with detailed wires).
* After a full ``global_route`` over the detailed wires, the same RSZ-0074.
* With the wires removed and an incremental session, GRT-0013 during a
  rebuffer.

What worked removes every signal wire, routes the block globally, repairs on
placement estimates, legalises, and routes the whole block again. On
``gcd`` the router ended with no violation. On this block it costs a whole
detailed route, so it is a fallback for a database that misses. Without a
miss the hook keeps the routed database.
