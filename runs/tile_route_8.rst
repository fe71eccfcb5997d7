The tile with bus ports, sign-off's port reference and extracted vias (tile_route_8)
===================================================================================

Run tile_route_8 rebuilt the tile from synthesis to GDS and its views at ``NUM_THREADS=8`` after three
changes to the flow. It is the tile that the top now reads, and the one that tile_signoff_3 judged.

.. image:: tile_route_8.png

Causes
------

* Synthesis split every bus port into bit ports (``splitnets -ports``), so the netlists lacked the RTL's
  buses, and sign-off's gate-level simulation, power and drop runs could not bind them (tile_signoff_2).
* Sign-off read setup -1.6 ps on ``k_data[29]`` where the flow read +14.5 ps on the same database and
  parasitics. The port budgets count from the register whose clock arrival lies nearest the mean, which
  the SDC measures when it is read. Every stage read the SDC before the wires had parasitics, so the mean
  came from bare clock nets and the reference register was one 16 ps earlier than sign-off's. In a session
  on sign-off's own database and parasitics, reading the SDC a second time after the parasitics gave
  -1.6 ps, the same as sign-off, and the second reading replaces the port delays rather than adding to
  them (``write_sdc`` lists one pair for each port).
* The kit's technology gives its cuts no resistance, so the flow's extraction counted every via as a
  short, where sign-off's gives each via layer the platform's value. On tile_route_7 this alone changed
  no slack by more than 0.1 ps, but the two extractions now agree.

Fixes
-----

* ``flow/synth.tcl`` keeps the bus ports, and the scan, view and flat timing scripts take either style.
  The views drop the writer's own empty bus groups, which Yosys refused as duplicates.
* ``flow/common.tcl`` reads the clocked SDC again whenever the wires get new parasitics
  (``refresh_port_budgets``), and gives every via layer its resistance before extraction.
* The ECO stage swaps cells to LVT for setup and stage balance without touching the routing
  (see :doc:`tile_eco_1`).

Results
-------

.. code-block:: none

   cts: setup -25.1 ps, tns -1858.3 ps, hold 10.0 ps, 25476 cells, utilization 63%
   global_route: setup 8.3 ps, tns 0.0 ps, hold 7.8 ps, 25370 cells, utilization 63%
   eco: setup 11.3 ps, hold 5.1 ps, 0 router markers
   final: setup 11.3 ps, tns 0.0 ps, hold 5.1 ps, 25370 cells, utilization 63%, SLVT 0.0%

==========================================  ==============  ==============
figure (flow's own, SS setup, FF hold)      tile_route_7    tile_route_8
==========================================  ==============  ==============
cells after synthesis                       23,324          23,324
setup after the tree and its repair         +4.8 ps         -25.1 ps
setup and hold at global route              +0.9, +8.6 ps   +8.3, +7.8 ps
global route overflow                       0               0
router markers after iteration 0            9,395           9,106
iterations to 0 markers, route time         7, 2 h 9 min    5, 1 h 47 min
wire, vias                                  140.8 mm,       138.1 mm,
                                            271,300         270,127
setup and hold, final, extracted            +4.2, -0.6 ps   +11.3, +5.1 ps
cells swapped in the ECO stage              not run         0
stage spread at global route (check)        75.9 ps (final) 48.7 ps
==========================================  ==============  ==============

The stage timings of tile_route_7 were read with the SDC measured over bare clock nets, so they are not
the same measure as tile_route_8's. After the tree, 7 hold buffers stood on some of the input registers'
paths (the registers on the ``core_clk_regs`` branch are clocked 19 ps before the reference at SS and
42 ps after it at FF, since that branch's last leaf drives a long wire), which cost 25 ps of setup until
the global route stage resized them. The stage spread is ``scripts/check_stages.tcl`` (ideal clocks,
placement parasitics), the same 48.7 ps on the global route and the final database, with s7 slowest at
+353.4 ps and the output registers fastest.

Sign-off
--------

``make tile-signoff`` (run tile_signoff_3) first ran the ECO stage again, since its inputs now name the
swap and stage scripts, with the same result, and then judged the final database. Every check passed, and
four failed only because their pending rows no longer failed. With those rows gone, tile_signoff_4 is the
whole run of record, and its figures are in ``runs/signoff.csv``.

=================================  ==============  ==============
figure (sign-off)                  tile_signoff_2  tile_signoff_3
=================================  ==============  ==============
setup, func, SS                    -1.6 ps         +11.3 ps
setup, func, TT and FF             not kept        +71.7, +102.3 ps
hold, func, FF                     +6.4 ps         +5.1 ps
clock latency at SS (mean)         257.8 ps        246.3 ps
skew at the registers              73.4 ps         92.4 ps
registers on port paths            41.1 ps         45.4 ps
clock slew at TT                   57.3 ps         57.4 ps
power at TT (workload activity)    not run         6.31 mW
static drop                        not run         0.33% (2.3 mV)
routing, DRC (judged rules), LVS   0, 0, pass      0, 0, pass
gate-level simulation              not run         pass
cells, utilization                 25,327, 62.6%   25,370, 62.7%
=================================  ==============  ==============

The project's own checks on ``final.odb`` pass: utilization 62.7% and aspect 1.27, SLVT 0% (11,696 LVT and
13,674 RVT cells), largest register fanout 17, and stage spread 48.7 ps. ``scripts/scan_shift.sh``
flushes all four chains of ``final.v`` (921 and 922 flip-flops) with no wrong bit.

Not run on this tile: the ECO's re-route (``ECO_MAX_MARKERS`` stays -1), a sign-off run with other DRC
windows (``--seed``), and flat timing under a routed top.
