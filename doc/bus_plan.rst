Bus plan
========

Every bus between the top and a cone engine ends in a short hop from the spine up into the engine's south edge. The top keeps an entry station and a load station under each engine, clocked from the branch that also drives the engine's clock pin. The long runs along the spine therefore end one cycle before the engine, and the last hop is a few hundred micrometres at most. Results leave the engine straight down into the evaluation slice under it. The register ring passes from node to node along the same edge. No bus crosses a channel or passes through an engine, and the engine has no feedthrough, so all four instances carry exactly the same pins.

The figures below come from ``scripts/bus_plan/run.sh``, which runs ``bus_report.tcl`` on a top layout and ``bus_slack.tcl`` on the flat netlist of both levels. They were read on the delivered layouts of both levels, in the project checks' run on the final layouts (closure record, Tenth pass): the bus report read the final databases of both levels, and the slack run read the sign-off runs' netlists and per-corner parasitics of both levels. The tables were printed from that run's folder by ``scripts/bus_plan/tables.py``.

That run passes in all four placements, and ends with these lines::

    bus plan: 0 of 36 rows with a negative slack or a missed budget
    bus plan: PASS

Buses
-----

A cycle count is the number of registers from the top's launching register to the engine's capturing register, or the reverse, as the latency budget of the specification counts them. Repeaters are the buffers, inverters and delay cells on a bit's path, counted per leg. The feed leg runs from the broadcast register or a cone lane's load register to the station, and the engine leg from the station to the engine pin.

.. csv-table::
   :header: "Bus", "Ports", "Direction", "Bits", "Registers", "Cycles", "Repeaters", "Layers", "Feedthroughs"
   :widths: 8, 16, 8, 5, 20, 8, 10, 18, 7

   "Broadcast", "``bc_valid``, ``bc_track``", "top to engine", "65", "``u_broadcast``, ``u_entry_station_e``, engine input register", "2", "feed 0 to 4, engine 0 to 1", "feed met1 to met5, mostly met3 and met1; engine met1 to met3", "none"
   "Load", "``load_valid``, ``load_slots``, ``load_set``, ``load_cone``", "top to engine", "78", "load register in ``cone_lane[e]``, ``u_load_station_e``, cone set", "2", "feed 0 to 1, engine 0 to 1", "met1 to met3, with up to 6% on met4 at some engines", "none"
   "Result", "``res_valid``, ``res_data``", "engine to top", "69", "engine result register, slice input register in ``u_slice_e``", "1", "0", "met1 to met3, mostly met2, and 1% on met5 at ``u_engine_2``", "none"
   "Ring in", "``ring_in_frame``, ``ring_in_data``", "into engine", "9", "output register of the previous ring node", "1 ring cycle", "4 at engine 0, 0 at the others", "met1 to met4", "none"
   "Ring out", "``ring_out_frame``, ``ring_out_data``", "out of engine", "9", "input register of the next ring node, or the ``ring_out`` ports", "1 ring cycle, none to the ports", "5 at engine 3, 0 at the others", "met1 to met3", "none"
   "Clock", "``clk``, ``ring_clk``", "into engine", "2", "clock tree", "none", "3 to 7", "mostly met3 and met4", "none"
   "Reset", "``rst_n``, ``ring_rst_n``", "into engine", "2", "synchronizers inside the engine", "none", "4 to 8", "met1 to met4", "none"
   "Scan", "``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``", "both", "8", "lock-up latches and ports of the top's chains", "shift mode only", "0 to 8", "met1 to met5", "none"

Each cell below gives the Manhattan distance in um from a bit's driver on the leg to its load, least to most over the leg's bits, then the repeaters on a bit, fewest to most:

=================  =====================  =====================  =====================  =====================
Bus and leg        u_engine_0             u_engine_1             u_engine_2             u_engine_3
=================  =====================  =====================  =====================  =====================
Broadcast, feed    1322 to 1959 / 2 to 4  716 to 1139 / 2 to 3   4 to 309 / 0 to 2      299 to 1100 / 0 to 2
Broadcast, engine  20 to 491 / 0 to 1     14 to 35 / 0 to 0      15 to 53 / 0 to 0      18 to 282 / 0 to 1
Load, feed         3 to 363 / 0 to 1      3 to 196 / 0 to 1      3 to 111 / 0 to 0      3 to 185 / 0 to 1
Load, engine       14 to 293 / 0 to 1     14 to 92 / 0 to 0      13 to 139 / 0 to 1     23 to 463 / 0 to 1
Result             16 to 202 / 0 to 0     16 to 183 / 0 to 0     17 to 210 / 0 to 0     17 to 205 / 0 to 0
Ring in            2530 to 2616 / 4 to 4  79 to 98 / 0 to 0      79 to 98 / 0 to 0      79 to 98 / 0 to 0
Ring out           79 to 98 / 0 to 0      79 to 98 / 0 to 0      79 to 98 / 0 to 0      2800 to 2819 / 5 to 5
Clock              1822 to 3237 / 3 to 7  2397 to 2661 / 3 to 7  1557 to 3501 / 4 to 7  2107 to 4341 / 4 to 7
Reset              2859 to 3242 / 6 to 8  2019 to 2402 / 5 to 6  1562 to 1645 / 4 to 5  2102 to 2485 / 5 to 6
Scan               15 to 3309 / 0 to 8    20 to 2469 / 0 to 7    20 to 1868 / 0 to 4    19 to 2705 / 0 to 5
=================  =====================  =====================  =====================  =====================

Each bit of the broadcast register drives one station input under each engine, so its feed leg is longest to engine 0, because ``u_broadcast`` sits just east of the die's middle. The load feed legs are short, because each cone lane sits beside its own station. The engine legs of the broadcast, load and result buses end within 491 um of the engine pin. On the load bus's engine leg, the repeaters at ``u_engine_0`` and ``u_engine_2`` are the delay cells that keep the hold side of its budget, one on each of 11 bits (Port budgets); those at ``u_engine_3`` are not such cells. The ring enters engine 0 from the top's ring node, and engine 3 drives the ``ring_out`` ports directly. Between engines the ring runs 79 to 98 um from one engine's ``ring_out`` pins to the next engine's ``ring_in`` pins. The bus report counts 27 such hops and no other connection between engines. Scan chain 8 also passes from engine to engine, through a lock-up latch of the top at each step. The report finds no feedthrough among the 244 engine pins, that is, no engine output driven from an engine input through wire and repeaters alone.

Layers are read from each net's routed wire on the final layout, as the share of each leg's length on met1 to met5.

=================  =============  =============  =============  =============
Bus and leg        u_engine_0     u_engine_1     u_engine_2     u_engine_3
=================  =============  =============  =============  =============
Broadcast, feed    31/13/44/7/5   30/14/45/6/5   32/14/42/6/6   32/17/34/11/6
Broadcast, engine  54/21/25/0/0   29/71/0/0/0    33/62/5/0/0    50/20/30/0/0
Load, feed         33/36/27/4/0   47/40/7/6/0    50/37/13/0/0   58/31/12/0/0
Load, engine       35/57/8/0/0    31/65/4/0/0    36/55/9/0/0    50/27/21/2/0
Result             21/70/10/0/0   29/66/4/0/0    34/55/11/0/1   34/60/5/0/0
Ring in            42/40/11/7/0   16/8/77/0/0    46/5/49/0/0    10/22/68/0/0
Ring out           16/8/77/0/0    46/5/49/0/0    10/22/68/0/0   48/44/8/0/0
Clock              9/1/57/28/4    19/1/44/31/5   19/2/44/31/4   14/4/50/28/4
Reset              35/34/20/11/0  24/39/24/13/0  16/50/20/15/0  25/39/24/12/0
Scan               30/32/28/8/1   34/47/16/1/1   26/45/16/11/3  43/43/10/2/3
=================  =============  =============  =============  =============

The long feed of the broadcast bus runs mainly on met3 and met1. The engine legs of the broadcast, load and result buses stay on met1 to met3, except 2% on met4 for the load bus of ``u_engine_3`` and 1% on met5 for the result bus of ``u_engine_2``, and meet the pins on met2. The clock runs mainly on met3 and met4, the layers that the routing settings give it. No segment of any bus runs more than 2 um into the engine row, so no bus passes over an engine or through a channel.

Flat slack
----------

Slack is the worst of every path through the pins of a bus at one engine, in the functional mode, with the constraints of the top and each engine's own netlist and parasitics under its instance. Setup is taken at ss and hold at ss and ff. The feed leg's slack is that of the station's data inputs.

Setup slack at ss in ns:

=================  ==========  ==========  ==========  ==========
Bus and leg        u_engine_0  u_engine_1  u_engine_2  u_engine_3
=================  ==========  ==========  ==========  ==========
Broadcast, feed    8.507       9.164       9.629       9.253
Broadcast, engine  8.347       8.202       8.364       8.121
Load, feed         10.333      9.592       10.299      9.496
Load, engine       8.553       8.768       8.684       8.118
Result             8.886       9.070       9.080       8.998
Ring in            94.609      95.583      95.791      95.619
Ring out           95.583      95.791      95.619      55.034
Reset              2.392       3.213       3.827       3.354
=================  ==========  ==========  ==========  ==========

Hold slack at ss and at ff in ns:

=================  =============  =============  =============  =============
Bus and leg        u_engine_0     u_engine_1     u_engine_2     u_engine_3
=================  =============  =============  =============  =============
Broadcast, feed    1.580 / 0.519  1.159 / 0.357  0.760 / 0.208  0.797 / 0.206
Broadcast, engine  1.678 / 0.501  1.583 / 0.462  1.644 / 0.487  1.670 / 0.490
Load, feed         0.512 / 0.092  0.483 / 0.096  0.448 / 0.069  0.496 / 0.087
Load, engine       1.663 / 0.492  1.675 / 0.496  1.757 / 0.524  1.798 / 0.542
Result             0.749 / 0.197  0.578 / 0.138  0.734 / 0.199  0.704 / 0.178
Ring in            2.732 / 0.840  2.089 / 0.620  1.999 / 0.609  2.043 / 0.598
Ring out           2.089 / 0.620  1.999 / 0.609  2.043 / 0.598  3.643 / 1.241
=================  =============  =============  =============  =============

The resets have no hold check, because they are asynchronous, and the scan pins are timed in shift mode by the flat timing check. In the functional mode the scan pins show at least 2.788 ns of setup and 0.772 ns of hold slack at ff.

Port budgets
------------

The engine is signed off with 40% of the clock period outside it on every input and output except the ring outputs, which give the outside 50%. That is 5.0 ns for the buses on ``clk``, 40 ns for the ring inputs and 50 ns for the ring outputs. The bus slack run measures, in each placement, how much of that time the top uses.

The ring outputs of ``u_engine_3`` drive the top's ``ring_out`` ports with no register of the top in between, and those ports give the outside 40% of the ring period as well, so the top's wire and clock path fall between two budgets on one path. The engine's ring output budget is therefore 50% of the ring period, to leave room for them.

For an input, the time used is the latest arrival at the engine's first cells less the mean clock arrival at that engine's registers. For an output, it is the mean arrival one period later, less the setup uncertainty of 0.4 ns, less the time at which the engine's output cell must switch for the paths through the pin. Both measures take the engine's first or last cell as the boundary, so the short wire between that cell and the pin counts as outside time. The budget holds where the time used is at most the budget.

Mean clock arrival at each engine's registers in ns:

======  ============  ==========  ==========  ==========  ==========
Corner  Clock         u_engine_0  u_engine_1  u_engine_2  u_engine_3
======  ============  ==========  ==========  ==========  ==========
ss      ``clk``       5.584       5.508       5.541       5.536
ss      ``ring_clk``  2.468       2.473       2.621       2.661
ff      ``clk``       2.081       2.043       2.054       2.055
ff      ``ring_clk``  0.952       0.954       0.989       1.013
======  ============  ==========  ==========  ==========  ==========

Time used outside the engine at ss in ns, against the budget:

=========  ======  ==========  ==========  ==========  ==========
Bus        Budget  u_engine_0  u_engine_1  u_engine_2  u_engine_3
=========  ======  ==========  ==========  ==========  ==========
Broadcast  5.0     1.398       1.208       1.192       1.365
Load       5.0     1.370       1.275       1.405       1.866
Result     5.0     1.826       1.670       1.642       1.753
Ring in    40.0    3.227       2.285       2.142       2.268
Ring out   50.0    1.729       1.533       1.698       42.245
=========  ======  ==========  ==========  ==========  ==========

The setup side of the budgets holds in all four placements for every bus. The ring output of ``u_engine_3`` uses 42.245 ns of its 50 ns, of which 40 ns is the output delay of the top's ``ring_out`` ports.

The hold side of the budget is met where an input reaches the engine's first cells no earlier than the engine's mean clock arrival, and where an output is not needed later than that mean, the hold uncertainty and the hold that the output keeps. Every output keeps none, except the result word: the slice input register in ``u_slice_e`` is clocked through the slice's clock gate and its buffers, after the engine's mean arrival, so the engine holds ``res_valid`` and ``res_data`` 0.1 ns past its mean (a minimum output delay of -0.1 ns in its constraints). The top's hold repair cannot see the hold side of an input, because it times the input against the engine view's hold arc. The top's setup stage therefore estimates it for every input on ``clk`` from the engine's clock pin and the fast view's tree latency, and puts a delay cell beside each pin that keeps less than 0.06 ns at ff (floorplan document, Routing and finish). On the delivered layout the setup stage put such a cell on five pins of ``u_engine_0``'s load bus and six of ``u_engine_2``'s. The margins below are positive where the hold side holds, and they are positive for every bus at both corners; the least is 0.049 ns, on the load bus of ``u_engine_3`` at ff.

Hold side of the budget at ss and at ff in ns:

=========  =============  =============  =============  =============
Bus        u_engine_0     u_engine_1     u_engine_2     u_engine_3
=========  =============  =============  =============  =============
Broadcast  0.222 / 0.066  0.207 / 0.061  0.203 / 0.057  0.244 / 0.073
Load       0.201 / 0.054  0.191 / 0.053  0.246 / 0.072  0.188 / 0.049
Result     0.326 / 0.157  0.169 / 0.115  0.306 / 0.150  0.279 / 0.131
Ring in    2.274 / 0.752  1.631 / 0.511  1.491 / 0.477  1.592 / 0.486
Ring out   0.465 / 0.131  0.370 / 0.117  0.428 / 0.109  1.995 / 0.736
=========  =============  =============  =============  =============

Engine pin order
----------------

Every pin of ``btag_engine`` is on met2 at its south edge, 1 um deep. All four instances are placed in R0, so the order below holds in every placement, and the bus report checks it on each instance. ``clk`` is at x = 410.09 um on the 820 um edge. The offsets are from the engine's southwest corner.

==================  ====  ================  =====
Port                Pins  x (um)            Layer
==================  ====  ================  =====
``ring_in_frame``   1     20.01             met2
``ring_in_data``    8     22.31 to 39.33    met2
``ring_rst_n``      1     41.63             met2
``ring_clk``        1     43.93             met2
``scan_mode``       1     46.23             met2
``scan_en``         1     48.99             met2
``scan_in``         3     51.29 to 55.89    met2
``load_valid``      1     58.65             met2
``load_slots``      3     60.95 to 65.55    met2
``load_set``        2     68.31 to 70.61    met2
``load_cone``       72    72.91 to 243.57   met2
``bc_valid``        1     245.87            met2
``bc_track``        64    248.63 to 399.97  met2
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
    scripts/bus_plan/tables.py WORK

The defaults are ``build/btag_top/6_final.odb``, ``build/btag_engine/6_final.odb`` and ``build/checks/bus_plan``. The flat netlists and parasitics default to the sign-off runs' ``layout/final.v`` and ``parasitics/CORNER.spef`` of both levels, and ``TOP_NETLIST``, ``TOP_PARASITICS``, ``ENGINE_NETLIST`` and ``ENGINE_PARASITICS`` override them. The two corners run side by side, one session each, because the clock latencies that the constraints measure would otherwise mix. ``tables.py`` prints this document's tables from the run's folder, and stops on a missing file or a line that it cannot read.

============================  ==========================================================================================
Output                        Contents
============================  ==========================================================================================
``bus_report.txt``            Every leg of every bus at each engine, connections between engines, feedthroughs, pin order
``CORNER/bus_slack.txt``      Slack and time used outside for each bus and engine at one corner
``CORNER/mean_arrival.txt``   Mean clock arrival at each engine's registers
``bus_slack.txt``             Both corners joined, with a verdict for each row
============================  ==========================================================================================

The run fails when a layout check fails (an engine not in R0, another pin order, a connection between engines outside the ring, a feedthrough, or an open engine pin on a routed database), when a session does not finish, or when a judged slack is negative or either side of a budget is missed.
