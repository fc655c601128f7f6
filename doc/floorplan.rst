Top floorplan
=============

The top, ``btag_top``, is a die of 3,400 by 1,776 um. The four engines sit in a row along its north edge. Under them runs the spine, then the row of four track buffer SRAMs, the input band, the row of three table SRAMs and the port-0 strip along the south edge. The region east of the table row takes what overflows the input band. Tracks and cones enter at the west edge, the decision leaves at the east edge, and the ring, reset and scan pins are on the south edge. The clock enters at the southwest corner, at the south end of the west edge.

The floorplan is built by ``flow/btag_top/floorplan.tcl``, which also runs ``flow/btag_top/pdn.tcl``, and placed by ``flow/btag_top/place.tcl``. Both scripts find the macros by their master names and derive every coordinate from the macro sizes, so the numbers below are what they compute for the current views.

Outline
-------

The engine row sets the width. Four engines of 820 um with three channels of 20 um span 3,340 um, and about 30 um beside it on the west and east make the die 3,400 um wide. The core is inset 10 um on every side, on the site grid, so it is 3,379.6 um wide and the centred engine row stands 20 um from its west and east edges.

The height follows from the utilization target of 46% for the top. Utilization counts standard cells, taps and SRAMs over the top's own core, which is the core less the four engine footprints. The engines are counted at the engine level, against their own 50%. With a core width *W* of 3,340 um, the core height is

.. math::

   H = \frac{(A_{cells} + A_{taps} + A_{SRAM}) / 0.46 + 4 A_{engine}}{W}

=====================================  ==============  ==============================================
Area                                   um\ :sup:`2`    Source
=====================================  ==============  ==============================================
Standard cells after placement         382,767         First synthesis (38,687 cells), scan flops and placement repair
Taps                                   46,017          One tap every 14 um in alternate rows
SRAMs                                  1,735,413       4 x 683.1 x 416.54, 2 x 455.3 x 446.46, 479.78 x 397.5
Engine footprints                      1,159,808       4 x 820 x 353.6, from the engine's abstract
=====================================  ==============  ==============================================

This gives a core 1,754.4 um high, on the row grid, and a die of 3,400 by 1,776 um, 1.9 times as wide as tall. The specification holds the die to this area (6.04 mm\ :sup:`2`). The utilization is measured again on every placed database (``3_place_floorplan.rpt``). A change of the top's cell area by 10% moves the die height by about 25 um, and the die height follows a change of the engine's height almost one for one.

The top's own core is 4,769,397 um\ :sup:`2`, of which about 14,400 beside the outer engines holds no row, like the three channels. The delivered placement holds 429,582 um\ :sup:`2` of cells and 46,988 of taps over it, 46.4% (``3_place_floorplan.rpt`` of the delivered build).

Regions
-------

Coordinates are in um from the southwest corner of the die.

==============  ======================  ======================  ===============================================================
Region          y                       x                       Contents after placement
==============  ======================  ======================  ===============================================================
Engine row      1,411.7 to 1,765.3      29.9 to 3,369.8         ``u_engine_0`` to ``u_engine_3``, west to east, R0
Spine           1,156.2 to 1,401.7      whole core              Entry and load stations, cone queues and evaluation slice under each engine, broadcast register and sequencer in the middle, read capture and prefetch, decision with its output registers at the east end
Buffer row      729.7 to 1,146.2        243.8 to 3,156.1        Four 32x512 SRAMs, R0
Input band      542.1 to 719.7          whole core              Input registers at the west edge, CORDIC, arithmetic and buffer write
Table row       85.6 to 532.1           200.1 to 1,710.3        Two 8x1024 SRAMs, then the 32x256 SRAM, R0, with the configuration registers in the gaps
Port-0 strip    10.9 to 75.6            whole core              Port-0 registers of the table SRAMs, ring node
East region     10.9 to 532.1           1,720.3 to 3,389.7      Overflow of the input band
==============  ======================  ======================  ===============================================================

The spine and the bands are given from keep-out to keep-out. The input band needs at least 86 um and the spine at least 150 um. Height left in the stack is shared equally between them, because the band holds most of the logic and the spine most of the long wires.

The contents are where placement puts each unit on the first netlist. Two units sit elsewhere than the specification's floorplan table puts them. The cone queues are in the spine beside the load stations that they feed. The ring node and the configuration registers are in the port-0 strip and around the log-probability SRAM, next to the table SRAMs' port 0 that they write, 300 to 800 um west of the ring pins. The ring ports keep 55 ns of slack on that distance.

Engines
-------

The engines abut the core's north edge, 20 um apart, and the row is centred, so the outer engines stand 20 um from the core's west and east edges. A hard placement blockage fills each channel from the engines' keep-out up to the core edge, and the rows there are cut, so no cell is placed in a channel. The engines have no identity pin, so the order of the instances west to east follows their names.

SRAMs
-----

Every SRAM is placed in R0, so its read port, whose data pins are on the top edge, faces north. For the buffer row that is the spine, where the read capture registers and the prefetch queue sit. For the table row it is the input band, where the lookups are issued and captured. The port-1 address pins on the east edge of each table SRAM are reached through the 60 um gaps of the row. Port 0 has its data pins on the bottom edge and its control pins on the west edge, toward the port-0 strip.

The instances of each row are placed west to east in the order of their names: the buffer row as ``u_buffer_bank0`` high and low, then ``u_buffer_bank1``, and the table row as the two resolution SRAMs, then the log-probability SRAM, which is read after the resolution lookup.

=======================  =========================================================================
Rule                     Value
=======================  =========================================================================
Keep-out                 10 um on every side, as a row cut, so no cell is placed there
Gap in a row             60 um, rounded to the site grid (59.8 to 60.3 um)
Top edge                 0.8 um above a multiple of 6.9 um
Table row bottom         At least 60 um of port-0 strip between the core edge and the keep-out
Gaps                     Soft placement blockage over the 40 um between keep-outs
=======================  =========================================================================

The top edges follow the sign-off tool's notes on closing (``signoff help closing``), which report that SRAM tops at this height routed on sky130, while tops 2.5 and 3.6 um above a multiple of 6.9 um overflowed. The soft blockages keep the placer from packing logic into the mouths of the gaps, which carry the lookup addresses and the clock branch north to the spine. Repair buffers may still go there.

Pins
----

Pins are on met3 on the west and east edges and on met2 on the south edge. Each group keeps its ports together in the order of the list, a bus from bit 0 up.

=========  ========================================================  ===================================
Edge       Ports                                                     Place
=========  ========================================================  ===================================
West       ``clk``                                                   South end, within 20 um of the core's corner
West       ``trk_valid``, ``trk_last``, ``trk_data``                 Beside the input band
West       ``cone_valid``, ``cone_last``, ``cone_data``              Just above the track pins
East       ``dec_valid``, ``dec_data``                               At the east end of the spine
South      ``rst_n`` and every ``ring_`` port                        Under the east region, 40 to 240 um east of the table row
South      ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``     Under the east region, next to the ring pins
=========  ========================================================  ===================================

Rows and taps
-------------

Rows are cut under every macro and its 10 um keep-out, and row pieces under 14 um are removed, so that every row holds a tap. Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed every 14 um in a checkerboard, which keeps every cell within 15 um of a tap along both of its wells. The SRAMs either abut a core edge or leave at least 40 um beside them. Beside the outer engines the keep-out leaves 9.8 um of row, which is removed, so no cell is placed there.

Power grid
----------

The supplies are ``VPWR`` and ``VGND``. The cells' ``VPWR``, ``VPB``, ``VGND`` and ``VNB``, the engines' ``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` are joined to them by global connections, which the flow repeats after each step that adds cells.

=========  ========  =======  ====================  =============================================
Layer      Width     Pitch    Offset from the core  Use
=========  ========  =======  ====================  =============================================
met1       0.48      2.72     rails                 Cell rails
met4       1.6       55.2     13.8                  Straps, cut around the SRAMs and engines
met4       3.2       840.0    middle of a channel   One pair in each engine channel
met5       1.6       54.4     27.2                  Straps over the whole core, the block's supply pins
=========  ========  =======  ====================  =============================================

Pitches are for one net. The two nets of a pair are half a pitch apart, except in the channels, where they are 2 um apart. A met4 pitch of 60 tracks and a met5 pitch of 16 tracks leave 94% of both layers to signals, which the spine's buses need.

The engines route met1 to met4 and bring their supplies up as met4 straps. The met5 straps cross the engine row and are joined to those straps by a macro grid with met4 to met5 vias. The engine row spans the core, so the met4 pairs in the channels are the only path from the met5 straps over the engines down to the grid under them. The SRAMs have rings of ``vccd1`` and ``vssd1`` on met3 and met4 just inside their edges. The met5 straps pass over the SRAMs, which obstruct met1 to met4 only, and a macro grid joins them to the rings' met4 sides.

The static drop limit of 3% is shared as 2% for the top and 1% inside the engine. The top's drop is measured by sign-off with 4 mW for each SRAM.

Placement
---------

Placement runs at the slow corner (ss, 1.60 V, 100 C) alone, with the 5% derate and the 0.4 ns setup uncertainty of the constraints. Hold is left to the clock-tree step.

#. Global placement is timing driven, at a target density of 0.6, with the macros fixed. One timing pass at 30% overflow gave the same slack as the default two (+2.02 ns after repair) in half the time (8 against 16 minutes).
#. The scan chains are stitched by location: chains 0 to 7 through the core flops, chain 8 through the ring flops. Chain *i* below 8 then enters core chain *i* mod 2 of engine *i* / 2 through a lockup latch, ``scan_lockup_i``, placed under the engine's pin. Chain 8 enters engine 0's ring chain through ``scan_lockup_8`` and runs on through engines 1 to 3, with ``scan_lockup_ring_1`` to ``_3`` between them. The engines' scan outputs reach the scan output ports as the RTL connects them.
#. Each load of a tie cell gets a tie cell of its own beside it.
#. Constraints, supplies and macros are checked on the stitched netlist.
#. ``repair_design`` repairs slew, capacitance and fanout. The shift enable and the test mode are freed from their functional case for this step alone, so that their nets across the die are buffered. ``repair_timing`` then repairs setup in the functional mode.
#. Detailed placement legalizes, and the new cells are joined to the supplies.
#. Timing, area and utilization are reported, and global routing estimates the congestion.

The placer's trial buffers from the timing-driven passes are dropped rather than kept. Kept, they made ``repair_design`` crash after the scan stitch, which removes cells and nets under them.

No region constrains the spine's registers. Inclusive regions for each engine's stations and evaluation slice, the broadcast register and the decision were tried on the first netlist: the placement wirelength doubled (3.64 against 1.81 m), and a 65-cell region for the broadcast register made the placer diverge. Timing-driven placement alone puts the stations and slices under their engines, because their buses run straight to the engines' pins.

Placement density
-----------------

The floorplan check measures every 50 um square of the core: the area of the cells placed in it, fill and decap cells aside, over its free area, which is the square less the macros with their 10 um keep-out and the hard blockages. Squares with less than a quarter of their area free are slivers beside macros and are not counted. The check judges the placed database and reports the final layout beside it, with the ten densest squares of each and a table of every square (``build/LEVEL/reports/density_STAGE.csv``).

The limit is 80% on the placed database. The stages after placement add cells where the placement already put logic: the tree's leaf buffers and delay cells, the repair buffers and the antenna diodes. On the release 1.1 build the top's densest squares rose from 76% when placed to 88 to 95% on the final layout, most of it in the tree stage, which took the square at (1129.9, 560.9) um from 68.5% to 97.0%. A square placed above 80% leaves no room for that.

Global placement at a target density of 0.6 is not what packs the input band: no square of the top is above 76.2% when placed, nor of the engine above 67.7%. The tree stage packed it. It stacked each branch's delay cells on the branch's pin, 31 of them in that one square beside 16 leaf buffers of the configuration registers' gated branches (release 1.1 build). The delay cells of a branch now go to the least filled 25 um square within 25 um of its pin. A window of 75 um was tried first and dropped, because the longer wires from the parent buffers made the branches late by up to 0.2 ns and widened the top's spread after the tree from 0.67 to 0.89 ns.

The floorplan check gives, for the top (``make check-floorplan-btag_top``, and the same script on the tree stage's database):

==========================  ==================================  ==================================
Database                    Release 1.1 build                   Release 1.2 build
==========================  ==================================  ==================================
Placed (judged)             76.2%, none above 80%               76.2%, none above 80%
After the tree              97.0%, 19 squares above 80%         93.3%, 16 squares above 80%
Final layout                95.0%, 27 squares above 80%         93.9%, 26 squares above 80%
==========================  ==================================  ==================================

Each entry is the densest square and the count of squares above 80%. The densest final square lies under engine 0, at (179.9, 1360.9) um, where the antenna diodes held 359 um2 on the release 1.1 build. The engine's placed database reaches 67.7%, and its final layout 97.2% in the square at (102.8, 2.7) um on its south edge, where its clock tree enters. The engine was not placed again in this release.

The relief is small, and the aim of a second repair round with no net over 90% of the slew limit was missed. That round found 3 nets at or over 0.675 ns, against 13 on the release 1.1 build: one logic net at 0.691 ns, which it sized, and two clock nets below the limit, which it leaves to the balanced tree. Rounds 3 and 4 found only those two clock nets and changed nothing (Closure of both levels, Third pass).

Spare cells
-----------

Both levels carry spare cells, so that a late change of function can be made in the metal layers alone. ``flow/common/spares.tcl`` places them in the placement stage, after global placement and the scan stitch and ahead of the repair, so they count in the placed utilization like any other cell.

A cluster holds 15 cells, from which any small two-level function of up to four inputs and one register can be built:

===================  =====  =============================================
Cell                 Count  Use
===================  =====  =============================================
inv_2                2      Inversion of an input or an output
buf_2                1      Drive of a long branch
nand2_2, nor2_2      2, 2   Two-input terms
a21oi_2, o21ai_2     2, 3   And-or and or-and terms with their inversion
mux2_2               1      Selection
xor2_2               1      Comparison and parity
dfrtp_1              1      A register with asynchronous reset
===================  =====  =============================================

Each level gets about 1% of its own placed cells as spares: the number of clusters is that share of the cells placed at that point, divided by 15 and rounded. The clusters are shared out over squares of 100 um by the number of cells that each square holds, with largest remainders, so a square with twice the logic gets twice the spares. A square with several clusters is cut into strips of equal cell count along x, and each cluster goes to the logic cell nearest its strip's centroid, so it lands among placed logic and not in a macro's keep-out or a channel. Detailed placement then legalizes the cluster around that point. Nothing places a cluster by typed coordinates, and a change takes whichever spares lie nearest to its logic.

Two tie cells serve each cluster. The gates' inputs and the register's data are tied low, the register's reset is tied high, and every output is left open. The gates, the tie cells and the tie nets are ``dont_touch``, so repair neither sizes nor removes them. The register is left free, because its clock pin is on the core clock and the tree builder must connect it to a leaf. A change can then use the register with no change to the tree. The cost is the clock power of its leaf. The tree stage hangs a spare register on the nearest built leaf of its region when a free (ungated) register of that region stands within 60 um of it. The spares farther out get a branch of their own in their region, with a leaf beside each. The balance of the tree stage leaves branches of spare registers alone out of its targets, since nothing times against a spare (``flow/btag_top/cts.tcl``). The balance after routing (``flow/btag_top/clock_eco.tcl``) delays a group of spare registers up to its target like any other group but lets none of them set it, so that a change that takes a spare register finds it balanced: left out of that balance too, the far spares' branch reached its registers 2 ns before the latest sink at ss (closure record, Sixth pass). On the first record build of release 1.3 every spare joined a built leaf, and four top spares that hung 137 to 517 um from theirs broke the 150 ps clock slew limit at tt. On the second, 17 of the top's 26 spare registers got leaves of their own among the region's other leaves, and their leaves stretched the mids they joined, which raised ``clk`` insertion to 6.335 ns (closure record, Fifth pass). The engine's tree (``flow/btag_engine/cts.tcl``) hangs all ten of its spare registers on built leaves, without the distance rule, and its clock pins stayed within the limit on the record build. The cells are named ``spare_NN_KIND_I`` and the ties ``spare_NN_tie_a`` and ``_b``, and ``build/LEVEL/reports/spares.txt`` lists each cluster's place and the cell count of its square.

===========  ==========================  ========  ===========  =====
Level        Cells placed at that point  Clusters  Spare cells  Share
===========  ==========================  ========  ===========  =====
btag_engine  15,533                      10        150          0.97%
btag_top     39,176                      26        390          1.00%
===========  ==========================  ========  ===========  =====

The figures are from the release 1.3 record build (closure record, Fourth pass). The scan chains leave the spare registers out, and the project's scan check does too. The engine's spares sit mostly in its west half, where its logic is densest. The top's 26 clusters lie in the east region (7), the input band (10) and the spine (9), and none in the table row's gaps or the port-0 strip.

Clock trees
-----------

``flow/btag_top/cts.tcl`` builds both trees by query, from the macro and pin places, and balances them at the slow corner.

#. Each clock gate's registers get leaves of up to 12 registers within 60 um and mids of up to five leaves. A gate with more than five mids drives them through a spine buffer, and the gate is moved to the centre of what it drives.
#. The core clock's other loads are sorted into five regions: the spine under each engine, split halfway across the channels, and the south, which holds everything below the spine, the SRAM clock pins among it. Ungated registers and latches get a leaf, a mid and a clkbuf_8 end cell, so that they are as deep as a gated register. An SRAM clock pin gets a leaf of its own beside the pin. A region's gates and end cells are grouped by fives, near ones first, up to one head buffer.
#. Each engine has a branch buffer under its clock pin that drives the pin and the head of the spine region beneath it. One split at the spine's middle drives all four branch buffers, because the 2.6 mm spine's RC adds only some 20 ps between the near and the far engines.
#. The root sits in the input band at the die's middle and drives the split and the south region's head. The trunk runs from the clock pin at the southwest corner east along the port-0 strip, north past the table row and west along the band, with a clkbuf_16 every 1,500 um and one beside the pin. A repeater's own delay, about 0.3 ns at the slow corner, outweighs its segment's RC, so longer segments save buffer delay. A rule of double width and spacing on the trunk was tried and dropped, because incremental global routing stopped on its nets (GRT-0183) while the tree was balanced.
#. The ring clock is built the same way: its node's registers form one region, and each engine's ring branch buffer also drives the lockup latch in front of that engine's ring chain, ``scan_lockup_8`` before engine 0 among them. That latch stands beside engine 0, 1,300 um from the ring node. In the ring region, as it was up to release 1.1, it stretched the region's group buffer across the die, whose slew the post-route repair then split. Its trunk rises from the south pin to the spine.
#. Balancing runs inside each region first, then between the engine pins and the region heads. An engine pin counts with the engine's latency from its slow-corner view (the middle of the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs). Early branches take as many clkbuf_8 cells, about 0.2 ns each at the slow corner, as bring them within 0.1 ns of the latest branch at the start. A branch's delay cells go to the least filled 25 um square within 25 um of its pin (Placement density). The balance runs once on placement parasitics and again after a global route on its parasitics, because placement misjudged the spread of the south region.
#. Setup is repaired in functional mode, and hold with the shift enable free, at every corner.
#. After routing, the repair stage balances both clocks again on the extracted wires, with the sign-off rules (``flow/btag_top/clock_eco.tcl``): ``clk`` with the engines' ``clk`` pins, and ``ring_clk`` with their ``ring_clk`` pins, in the first three repair rounds. A net that a round's slew repair splits is timed without its wire until the next round's extraction, so a group or engine below such a net is left to the next round, and a clock whose groups and engines mostly lie below such nets is left whole to the next round. The first round that balances a clock fixes its target, and the later rounds bring the groups left behind to it. Each group of registers on one driver, and each engine pin, is brought to one target by taking out delay cells that hold it late and adding clkbuf_8 cells ahead of it where it is early. The target is as low as the tree allows: the latest group's arrival with all its removable delays taken out, less half the engines' own spread, or the engines' own floor where that is later.

The flow's reports of the tree (``4_cts_clock.txt``) come from a session with all three corners loaded, which gives a macro's internal latency from the slow corner's view at every corner. They read the registers' spread correctly at the slow corner only. The project's flat timing check, one session a corner, gives the figures that count.

Routing and finish
------------------

Both levels route with ``flow/common/route.tcl``: global routing with layer adjustments of 0.3, 0.3, 0.2, 0.15 and 0.15 from met1 up, repair of slew, load, setup and hold on global-route parasitics, antenna repair with a 30% ratio margin, then detailed routing at a fixed thread count, with up to three rounds of antenna repair. ``flow/common/eco.tcl`` repairs the routed database: it reads a SPEF that ``flow/common/extract.tcl`` writes in a session of its own, sizes up every driver over 90% of the level's slew limit (1.5 ns in the engine, 0.75 ns at the top), balances the top's clocks, repairs hold, and routes the touched nets again, in four rounds. At the top, ``flow/btag_top/setup_eco.tcl`` then hangs the four engines' ``scan_en`` pins on buf_16 repeaters of their own from the port's buffer (the placement's repair buffers the enable as one long chain through the top's scan flops). It takes ``clk``'s delay cells out where the balance counted them wrongly: each one whose net to its single load reaches 0.5 ns of slew at ss (legalized away from its load, its wire detours), then the one nearest each sink that still arrives after 5.9 ns at ss, an engine's sinks counted with the latency of its view, and it sizes up any clock cell on a path to a sink after 5.85 ns whose net has over 0.3 ns of slew. It then sizes up the drivers of the paths that still miss setup at any corner, with 0.1 ns to spare, on the fourth round's extraction. It puts a dlygate4sd1_1 beside each engine input on ``clk`` whose earliest arrival at ff comes less than 0.06 ns after the engine's mean clock arrival, which it estimates from the arrival at the engine's clock pin and the fast view's tree latency, so that the hold side of the engine's port budgets holds (bus plan document, Port budgets). It then repairs hold and routes the touched nets again, with the reset net of one named register routed from scratch, because the detailed router otherwise stops on that register's pin (DRT-1231). The setup repair only resizes cells, since a new buffer's net would be timed without wire; the clock edits are timed on the parasitics that the edited nets keep until that stage's own extraction. ``flow/btag_top/hold_eco.tcl`` then reads that extraction, repairs hold at every corner with the shift enable free, and routes the touched nets again. Both stages end in ``flow/btag_top/eco_route.tcl``, which legalizes only the new and resized cells and routes their nets. ``flow/common/finish.tcl`` fills the rows and the metal layers (met1 to met4 for the engine, met1 to met5 for the top), extracts the parasitics and streams the GDS, which for the top takes in the SRAMs' and the engine's layouts.

Running
-------

From the repository root, ``make top`` runs every stage of the top to its GDS, after the SRAM views and the engine's views. A stage alone runs as, for example::

    LEVEL=btag_top THREADS=8 openroad -no_init -exit flow/btag_top/cts.tcl

Each stage reads the previous checkpoint in ``build/btag_top/`` and writes the next one with its reports.

==================================  ==========================================================
Report                              Contents
==================================  ==========================================================
``2_floorplan.rpt``                 Die and core, every macro's place and orientation, utilization, pins by edge
``3_place_floorplan.rpt``           The same after placement and repair
``3_place_setup.txt``               Worst setup paths at the slow corner
``3_place_summary.txt``             Worst slack, total negative slack, area, slew and load violations
``3_place_constraints.rpt``         Constraint check on the stitched netlist
``3_place_congestion.rpt``          Global-route overflow, where there is any
``3_place.png``                     Layout picture
==================================  ==========================================================

Results
-------

The first full netlist (38,687 cells, three cones an engine) was placed on this floorplan with the engine's abstract from its placed database. Timing is at the slow corner with ideal clocks, so these figures are estimates until the clock tree is built and the engine is routed.

=====================================  ==================================  ============================
Figure                                 Result                              Target
=====================================  ==================================  ============================
Utilization over the top's own core    46.0%                               46%
Worst setup slack                      +1.84 ns                            0 ns or better at sign-off
Total negative setup slack             0 ns
Global-route overflow                  0 on every layer                    0
Global-route usage, met1 to met5       20, 12, 15, 1 and 8%
Macros                                 11, placed legally
Supplies                               Every pin on its net, one grid
Taps                                   All 41,350 cells within 15 um
Run time of the placement step         16 minutes on 4 threads
=====================================  ==================================  ============================

The tap figure is from an early sign-off run on the placed database, which also passed its constraint checks, and the project's floorplan check passes on it. The worst setup path is the release of the core reset into the evaluation slices, through a chain of 19 buffers that ``repair_design`` built on the reset net. Two kinds of slew violation remain. The write enables of the four buffer SRAMs are held constant through an inverter of a tie cell, which the hierarchical synthesis leaves in place, and ``repair_design`` does not buffer constant nets, so the inverter drives two SRAM pins up to 1,400 um away with a slew of 2.7 ns. About 75 other pins lie up to 0.24 ns over the 0.75 ns limit after legalization, and two SRAM read-data pins reach their 0.03 pF load limit. These are left to the repair after the clock tree. The first kind needs the constant to reach the SRAM pins as a tie cell.
