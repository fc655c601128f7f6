Bus plan
========

Every bus between the top and a cone engine ends in a short hop from the spine up into the engine's south edge. The top keeps an entry station and a load station under each engine, clocked from the branch that also drives the engine's clock pin. The long runs along the spine therefore end one cycle before the engine, and the last hop is a few hundred micrometres at most. Results leave the engine straight down into the evaluation slice under it. The register ring passes from node to node along the same edge. No bus crosses a channel or passes through an engine, and the engine has no feedthrough, so all four instances carry exactly the same pins.

The figures below come from ``scripts/bus_plan/run.sh``, which runs ``bus_report.tcl`` on a top layout and ``bus_slack.tcl`` on the flat netlist of both levels. They were read on the release build, made by make signoff from an empty build folder in a clean checkout of commit 02614b9 (its third-round build at commit e6d8a1d gave the same tables; see the closure record's builds of the second pass). The bus report read the final layouts of both levels, and the slack run read the sign-off runs' netlists and per-corner parasitics of both levels.

That run passes in all four placements, and ends with these lines::

    bus plan: 0 of 36 rows with a negative slack or a missed budget
    bus plan: PASS

The release before it missed the hold side of the result bus budget at ff by 12 to 16 ps at three engines; the result word's budget now keeps 0.1 ns of hold, as described under port budgets below.

Buses
-----

A cycle count is the number of registers from the top's launching register to the engine's capturing register, or the reverse, as the latency budget of the specification counts them. Repeaters are the buffers, inverters and delay cells on a bit's path, counted per leg. The feed leg runs from the broadcast register or a cone lane's load register to the station, and the engine leg from the station to the engine pin.

.. csv-table::
   :header: "Bus", "Ports", "Direction", "Bits", "Registers", "Cycles", "Repeaters", "Layers", "Feedthroughs"
   :widths: 8, 16, 8, 5, 20, 8, 10, 18, 7

   "Broadcast", "``bc_valid``, ``bc_track``", "top to engine", "65", "``u_broadcast``, ``u_entry_station_e``, engine input register", "2", "feed 0 to 4, engine 0 to 1", "feed met1 to met5, mostly met3 and met1; engine met1 to met3", "none"
   "Load", "``load_valid``, ``load_slots``, ``load_set``, ``load_cone``", "top to engine", "78", "load register in ``cone_lane[e]``, ``u_load_station_e``, cone set", "2", "feed 0 to 1, engine 0 to 1", "met1 to met3, with a few percent on met4 and met5 at some engines", "none"
   "Result", "``res_valid``, ``res_data``", "engine to top", "69", "engine result register, slice input register in ``u_slice_e``", "1", "0", "met1 to met3, mostly met2", "none"
   "Ring in", "``ring_in_frame``, ``ring_in_data``", "into engine", "9", "output register of the previous ring node", "1 ring cycle", "4 at engine 0, 0 at the others", "met1 to met4", "none"
   "Ring out", "``ring_out_frame``, ``ring_out_data``", "out of engine", "9", "input register of the next ring node, or the ``ring_out`` ports", "1 ring cycle, none to the ports", "5 at engine 3, 0 at the others", "met1 to met3", "none"
   "Clock", "``clk``, ``ring_clk``", "into engine", "2", "clock tree", "none", "5 to 6", "mostly met3 and met4", "none"
   "Reset", "``rst_n``, ``ring_rst_n``", "into engine", "2", "synchronizers inside the engine", "none", "3 to 7", "met1 to met5", "none"
   "Scan", "``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``", "both", "8", "lock-up latches and ports of the top's chains", "shift mode only", "0 to 45", "met1 to met5", "none"

Each bit of the broadcast register drives one station input under each engine. Its feed leg spans 1,596 to 2,053 um to engine 0, 836 to 1,209 um to engine 1, 125 to 366 um to engine 2 and 402 to 925 um to engine 3, because ``u_broadcast`` sits just east of the die's middle. The engine legs of the broadcast and load buses span 13 to 349 um, and the result legs 13 to 232 um. The load feed legs are short, because each cone lane sits beside its own station, except for a few bits of lane 3 (up to 799 um).

The ring enters engine 0 from the top's ring node, 2,515 to 2,603 um away, and engine 3 drives the ``ring_out`` ports directly, 2,800 to 2,819 um away. Between engines the ring runs 87 to 98 um from one engine's ``ring_out`` pins to the next engine's ``ring_in`` pins. The bus report counts 27 such hops and no other connection between engines. Scan chain 8 also passes from engine to engine, through a lock-up latch of the top at each step. The report finds no feedthrough among the 196 engine pins, that is, no engine output driven from an engine input through wire and repeaters alone.

Layers are read from each net's routed wire on the final layout, as the share of each leg's length on met1 to met5. The long feed of the broadcast bus runs mainly on met3 and met1. The engine legs of the broadcast, load and result buses stay on met1 to met3, except 5% on met4 for the load bus of ``u_engine_1``, and meet the pins on met2. The clock runs mainly on met3 and met4, the layers that the routing settings give it. No segment of any bus runs more than 2 um into the engine row, so no bus passes over an engine or through a channel.

Share of routed length on met1/met2/met3/met4/met5 in percent (final layout):

=================  ==============  ==============  ==============  ==============
Bus and leg        u_engine_0      u_engine_1      u_engine_2      u_engine_3
=================  ==============  ==============  ==============  ==============
Broadcast, feed    34/15/39/6/6    31/14/40/7/8    36/19/35/5/5    34/23/33/5/5
Broadcast, engine  46/52/2/0/0     34/66/0/0/0     30/70/0/0/0     53/12/35/0/0
Load, feed         41/29/31/0/0    49/35/16/0/0    51/49/0/0/0     38/19/38/1/3
Load, engine       32/56/12/0/0    39/47/10/5/0    43/49/8/0/0     45/53/2/0/0
Result             35/60/5/0/0     25/75/1/0/0     24/73/3/0/0     35/63/2/0/0
Ring in            41/40/11/7/0    24/11/66/0/0    35/5/60/0/0     40/8/52/0/0
Ring out           24/11/66/0/0    35/5/60/0/0     40/8/52/0/0     45/44/10/0/0
Clock              0/3/70/25/2     1/3/69/25/2     1/5/69/23/2     0/3/69/25/2
Reset              37/34/23/6/0    35/40/19/7/0    32/50/9/9/0     21/43/15/12/9
Scan               36/38/18/8/1    36/50/11/4/0    37/54/4/6/0     47/46/6/1/0
=================  ==============  ==============  ==============  ==============

Flat slack
----------

Slack is the worst of every path through the pins of a bus at one engine, in the functional mode, with the constraints of the top and each engine's own netlist and parasitics under its instance. Setup is taken at ss and hold at ss and ff. The feed leg's slack is that of the station's data inputs.

Setup slack at ss in ns (release build, sign-off parasitics):

=================  ==========  ==========  ==========  ==========
Bus and leg        u_engine_0  u_engine_1  u_engine_2  u_engine_3
=================  ==========  ==========  ==========  ==========
Broadcast, feed    8.409       8.980       9.534       9.606
Broadcast, engine  8.515       8.411       8.472       8.001
Load, feed         10.574      10.354      10.686      9.624
Load, engine       8.616       8.820       8.739       8.767
Result             9.194       9.279       9.303       9.194
Ring in            94.344      95.690      95.601      95.648
Ring out           95.690      95.601      95.648      55.192
Reset              2.965       3.394       3.882       3.743
=================  ==========  ==========  ==========  ==========

Hold slack at ss and at ff in ns (release build, sign-off parasitics):

=================  =============  =============  =============  =============
Bus and leg        u_engine_0     u_engine_1     u_engine_2     u_engine_3
=================  =============  =============  =============  =============
Broadcast, feed    1.644 / 0.548  1.225 / 0.387  0.795 / 0.204  0.965 / 0.272
Broadcast, engine  1.751 / 0.529  1.752 / 0.521  1.828 / 0.557  1.971 / 0.591
Load, feed         0.641 / 0.145  0.524 / 0.093  0.497 / 0.085  0.619 / 0.132
Load, engine       1.829 / 0.555  1.856 / 0.567  1.900 / 0.586  1.871 / 0.575
Result             0.584 / 0.137  0.469 / 0.097  0.462 / 0.094  0.481 / 0.098
Ring in            2.575 / 0.811  2.047 / 0.611  2.145 / 0.649  2.086 / 0.618
Ring out           2.047 / 0.611  2.145 / 0.649  2.086 / 0.618  3.340 / 1.137
=================  =============  =============  =============  =============

The resets have no hold check, because they are asynchronous, and the scan pins are timed in shift mode by the flat timing check. In the functional mode the scan pins show at least 2.866 ns of setup and 0.848 ns of hold slack.

Port budgets
------------

The engine is signed off with 40% of the clock period outside it on every input and output except the ring outputs, which give the outside 50%. That is 5.0 ns for the buses on ``clk``, 40 ns for the ring inputs and 50 ns for the ring outputs. The bus slack run measures, in each placement, how much of that time the top uses.

The ring outputs of ``u_engine_3`` drive the top's ``ring_out`` ports with no register of the top in between, and those ports give the outside 40% of the ring period as well, so the top's wire and clock path fall between two budgets on one path. The engine's ring output budget was therefore raised from 40% to 50% of the ring period, to leave room for them.

For an input, the time used is the latest arrival at the engine's first cells less the mean clock arrival at that engine's registers. For an output, it is the mean arrival one period later, less the setup uncertainty of 0.4 ns, less the time at which the engine's output cell must switch for the paths through the pin. Both measures take the engine's first or last cell as the boundary, so the short wire between that cell and the pin counts as outside time. The budget holds where the time used is at most the budget. The mean clock arrival at the registers of every engine is 5.083 to 5.102 ns at ss and 1.881 to 1.889 ns at ff.

Time used outside the engine at ss in ns, against the budget (release build, sign-off parasitics):

=========  ======  ==========  ==========  ==========  ==========
Bus        Budget  u_engine_0  u_engine_1  u_engine_2  u_engine_3
=========  ======  ==========  ==========  ==========  ==========
Broadcast  5.0     1.303       1.279       1.196       1.631
Load       5.0     1.309       1.436       1.376       1.368
Result     5.0     1.501       1.407       1.381       1.515
Ring in    40.0    3.817       2.374       2.453       2.394
Ring out   50.0    1.743       1.822       1.768       41.941
=========  ======  ==========  ==========  ==========  ==========

The setup side of the budgets holds in all four placements for every bus. The ring output of ``u_engine_3`` uses 41.941 ns of its 50 ns, of which 40 ns is the output delay of the top's ``ring_out`` ports.

The hold side of the budget is met where an input reaches the engine's first cells no earlier than the engine's mean clock arrival, and where an output is not needed later than that mean, the hold uncertainty and the hold that the output keeps. Every output keeps none, except the result word: the slice input register in ``u_slice_e`` is clocked through the slice's clock gate and three buffer levels, about 0.15 ns after the engine's mean arrival at ff, so the engine holds ``res_valid`` and ``res_data`` 0.1 ns past its mean (a minimum output delay of -0.1 ns in its constraints), which its clock-to-output path of about 0.27 ns at ff covers. The margins below are positive where it holds, and they are positive for every bus at both corners. With the result word held only to the hold uncertainty, the previous release missed by 12, 12 and 16 ps at ``u_engine_1`` to ``u_engine_3``.

Hold side of the budget at ss and at ff in ns (release build, sign-off parasitics):

=========  ==============  ==============  ==============  ==============
Bus        u_engine_0      u_engine_1      u_engine_2      u_engine_3
=========  ==============  ==============  ==============  ==============
Broadcast  0.317 / 0.103   0.361 / 0.114   0.413 / 0.136   0.443 / 0.147
Load       0.377 / 0.123   0.443 / 0.143   0.454 / 0.155   0.387 / 0.130
Result     0.227 / 0.129   0.099 / 0.087   0.104 / 0.084   0.105 / 0.084
Ring in    2.168 / 0.732   1.448 / 0.451   1.531 / 0.479   1.482 / 0.454
Ring out   0.457 / 0.138   0.542 / 0.167   0.478 / 0.138   1.880 / 0.697
=========  ==============  ==============  ==============  ==============

On the widened core's build (closure record, Ninth pass) one row misses: the load bus into ``u_engine_0`` keeps 0.029 ns of its hold side at ss and misses it by 0.005 ns at ff, while flat timing holds those paths by 0.44 ns at ff. Every other row holds.

Engine pin order
----------------

Every pin of ``btag_engine`` is on met2 at its south edge, 1 um deep. All four instances are placed in R0, so the order below holds in every placement, and the bus report checks it on each instance. ``clk`` is at x = 410.09 um on the 820 um edge. The offsets are from the engine's southwest corner. They were read on the release build, whose engine had a 3-bit ``load_slot`` and a 24-bit ``load_cone``. The engine now has ``load_slots`` in place of ``load_slot`` and 72 bits of ``load_cone`` at three cones an engine, so the pins from the load bus east to ``bc_track`` take new places, which the bus report prints for each build.

==================  ====  ================  =====
Port                Pins  x (um)            Layer
==================  ====  ================  =====
``ring_in_frame``   1     20.01             met2
``ring_in_data``    8     23.23 to 47.61    met2
``ring_rst_n``      1     51.29             met2
``ring_clk``        1     54.51             met2
``scan_mode``       1     58.19             met2
``scan_en``         1     61.41             met2
``scan_in``         3     65.09 to 71.99    met2
``load_valid``      1     75.21             met2
``load_set``        2     78.89 to 82.11    met2
``load_slot``       3     85.79 to 92.69    met2
``load_cone``       24    95.91 to 175.49   met2
``bc_valid``        1     178.71            met2
``bc_track``        64    182.39 to 399.97  met2
``clk``             1     410.09            met2
``rst_n``           1     420.21            met2
``res_valid``       1     424.81            met2
``res_data``        68    429.41 to 743.59  met2
``scan_out``        3     748.19 to 757.85  met2
``ring_out_frame``  1     762.45            met2
``ring_out_data``   8     767.05 to 800.17  met2
==================  ====  ================  =====

Each bus runs from bit 0 at its west end to its highest bit at the east end. The full list, pin by pin, is printed by the bus report.

Running the report
------------------

From the repository root, run::

    scripts/bus_plan/run.sh [TOP_DB [ENGINE_DB [WORK]]]

The defaults are ``build/btag_top/6_final.odb``, ``build/btag_engine/6_final.odb`` and ``build/checks/bus_plan``. The flat netlists and parasitics default to the sign-off runs' ``layout/final.v`` and ``parasitics/CORNER.spef`` of both levels, and ``TOP_NETLIST``, ``TOP_PARASITICS``, ``ENGINE_NETLIST`` and ``ENGINE_PARASITICS`` override them. The two corners run side by side, one session each, because the clock latencies that the constraints measure would otherwise mix.

============================  ==========================================================================================
Output                        Contents
============================  ==========================================================================================
``bus_report.txt``            Every leg of every bus at each engine, connections between engines, feedthroughs, pin order
``CORNER/bus_slack.txt``      Slack and time used outside for each bus and engine at one corner
``CORNER/mean_arrival.txt``   Mean clock arrival at each engine's registers
``bus_slack.txt``             Both corners joined, with a verdict for each row
============================  ==========================================================================================

The run fails when a layout check fails (an engine not in R0, another pin order, a connection between engines outside the ring, a feedthrough, or an open engine pin on a routed database), when a session does not finish, or when a judged slack is negative or either side of a budget is missed.
