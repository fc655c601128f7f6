Closure of both levels
======================

This record follows the first full pass (Top back end and first full sign-off), which left the top at SIGNOFF OPEN and the project's checks failing on clock insertion and skew, the engine's utilization after routing and the ring's last leg in the port budgets. Each class below gives its cause, the change and the run that judged it. Figures are at the slow corner (ss, 1.60 V, 100 C), late arrivals with the 5% derate, unless a corner is named.

Limits
------

The locked limits now hold the outline as a goal on ``die_area_um2``: at most 290,000 um2 for the engine (820 x 353.6 um, 289,952 um2) and 6,040,000 um2 for the top (3,400 x 1,776 um, 6,038,400 um2). Both outlines meet them unchanged.

Clock insertion and skew
------------------------

The first pass read 6.691 ns of insertion and 0.977 ns of skew through both levels. The path from the clock pin to an engine pin took 3.55 ns in five buffer stages after the pin (four trunk repeaters every 600 um, the root, the spine split, a half-spine buffer and the engine's branch buffer), and the top's own registers spread from 5.713 ns (the cone input registers on the west edge) to 6.691 ns (the ``L_CUT`` registers, behind six delay cells).

Estimates against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass's routed top was timed three ways at ss, with its tree fixed, to find why a balance within 0.15 ns left 0.98 ns of skew (``clk`` sinks of the top and the engine pins, sign-off's extraction rules):

=======================================  ======================  ===========================  ====================
Parasitics                               Engine pins, mean gap   Top registers, gap           Spread of the gap
=======================================  ======================  ===========================  ====================
Placement estimate (met3 clock wires)    -0.573 ns               -0.564 ns mean, sd 0.091     -0.856 to -0.217 ns
Placement estimate, met4 clock wires     +0.082 ns               +0.322 ns mean, sd 0.098     +0.122 to +0.664 ns
Global route from scratch                -0.395 ns               -0.463 ns mean, sd 0.081     -0.695 to -0.216 ns
=======================================  ======================  ===========================  ====================

A gap is the extracted arrival less the estimate. Every estimate reads the clock late on average, which the balance does not mind, but the gap differs from register to register by up to 0.64 ns with the placement estimate and 0.48 ns with global route. The cone input registers on the west edge, fed by the longest group nets, are read 0.75 ns late and the evaluation slices 0.45 ns late. A balance on any estimate before routing therefore leaves some 0.5 ns of skew, whatever its tolerance.

Changes
~~~~~~~

#. The trunk's repeaters stand 1,500 um apart instead of 600 um, so two clkbuf_16 run from the pin to the root, and one split at the spine's middle drives the four engine branch buffers without the half-spine level.
#. The balance puts as many delay cells ahead of a branch as its gap needs in one round, to within 0.1 ns instead of 0.15 ns, and runs again on global-route parasitics after the placement balance.
#. The post-route repair balances the top's clock on the extracted wires (``flow/btag_top/clock_eco.tcl``). It times the routed top once on the three sign-off-rule SPEF files and groups the top's ``clk`` registers by the cell that drives them. A group's floor is its mean arrival less every delay cell on its clock path that can go (one with only registers below it, or one of a chain right ahead of an engine pin). The target is the engines' floor, or the top's latest floor less half the engines' own register spread where that is later, so that the insertion delay is the top's latest floor at most and the skew about the engines' own spread. Delay chains are shortened from their heads while the latest register below stays at the target less 0.1 ns, and every group or engine pin that then arrives more than 0.1 ns early takes the number of clkbuf_8 cells that brings it nearest the target.

Tried and dropped
~~~~~~~~~~~~~~~~~

* A rule of double width and double spacing on the trunk, the split and the regions' upper nets. Incremental global routing during the balance stopped with GRT-0183 (heap underflow) on a rule net in two trials, once on a delay cell's net that took the rule of the net it split and once on a region's group net. The trunk takes the default rule. A segment's RC on met4 adds some 20 ps, so the rule would save little.
* Incremental global routing that ended with congestion stopped the tree stage (GRT-0116). The balance's incremental rounds now allow congestion, since the routing stage routes again from scratch.
* Balancing one region at a time on global-route parasitics took 25 incremental routes. All regions now go in one round.
* The post-route repair's slew step put a clkbuf_16 beside every driver over 90% of the slew limit that had no stronger kind. On the south region's top group net (0.685 ns) that was a second clkbuf_16 driving the same 0.58 pF, which added 0.4 ns to the whole region after the balance: on the first pass's layout it made ``u_config.beam_x[0]`` the latest register at 6.81 ns, and a cone input register missed hold by 0.115 ns. The step now leaves clock nets alone under the limit itself and never buffers a clkbuf_16, and runs before the clock balance.
* A first version of the post-route balance measured again after each edit. A net whose pins change loses its extracted parasitics, so it read the edited branches without wire and overshot: on the first pass's layout it predicted the groups at 5.92 to 6.40 ns, and the extraction of its result read 5.88 to 6.82 ns, with the SRAM clock pins at 6.32 to 6.56 ns. The repair now works everything out from one timing.
* Clock gates with two or more mids driving them through a clkbuf_16, and groups of eight instead of five, on the release placement at the tree stage (global-route estimate): the regions' latest branches moved from 6.09 to 6.27 ns to 6.00 to 6.21 ns with the gate change alone, and to 6.09 to 6.27 ns with both, because eight-way groups doubled the upper group nets' load. Splitting the south region in two made it 0.5 ns later. None was kept.

Builds
~~~~~~

Three builds from an empty ``build/`` in a clean checkout ran after these changes, each with ``make signoff`` and ``THREADS=8``:

===========  ===============================================================================  ==============================================================
Build        Flow                                                                             Outcome
===========  ===============================================================================  ==============================================================
First        Trunk and balance changes, no post-route clock balance (commit 25b0736)          Stopped during global route when the second was started, since
                                                                                              the second reproduces it up to routing.
Second       The same with the post-route clock balance (commit 50d2df4, repair scripts       The repair's detailed route stopped with DRT-1231 on the reset
             pulled before the repair stage)                                                  pin of ``u_slice_2.summary_displaced[1]``. Stopped.
Release      The same with clock gates driving two or more mids through a clkbuf_16           See the release record below.
             (commit 09595c2, repair scripts up to commit 03ba148 pulled before the
             repair stage)
===========  ===============================================================================  ==============================================================

On the second build the clock balance timed the routed top once and read the engines' registers at 5.840 to 6.218 ns and the top's latest floor, a track pipeline gate that drove four mids itself (1.01 ns in the gate, 0.77 ns in its mids), at 5.967 ns. That gate class led to the release build's tree change. The same run showed that the timer counts an engine's clock pin among the register clock pins, which the balance then grouped at the pin's arrival; the pins are now left out of the groups. After the DRT-1231 stop, the repair keeps a site clear beside every cell it adds or resizes at the top. The first version of that padding also applied to the engine, whose one resized register then moved, which changed the engine's views and made the top rebuild from placement; the padding is now the top's alone, and the engine's views stay byte for byte the same.

Slew at the top
---------------

Sign-off counted 100 pins over the SDC's 0.75 ns at ss, led by the track buffer SRAMs' address pins (1.014 ns). The post-route repair had sized drivers on the flow's own extraction rules, which read less than sign-off's. The flow now extracts every routed stage with the kit's OpenRCX rules and sign-off's cut resistances, maximum rules for ss, nominal for tt and minimum for ff, one session a corner (``flow/common/extract.tcl``), and the repair reads all three. Placement puts a buf_4 in the first row outside each SRAM's halo, in front of every SRAM input that is neither a clock nor tied (321 inputs), so that the SRAM sees a short wire.

Hold at ff
----------

The shift path from ``u_track_pipeline.g_carry[11].held[5]`` to ``g_carry[13].held[13]/SCD`` missed by 11 ps. The repair now fixes hold on the sign-off-rule extraction, and pads every register data pin left under 20 ps of hold slack, with a nanosecond of setup to spare, with a delay cell.

Port budgets
------------

The ring output of ``u_engine_3`` drives the top's ``ring_out`` ports directly, so the engine's 40% output budget and the port's 40% fell on one path (41.86 of 40 ns). The engine's ring outputs now give the outside 50% of the ring period: the paths they serve are the next engine's ring input, which takes its own 40% and the wire between, and the top's ``ring_out`` ports, which take 40% and add the top's wire and clock. The engine's own path from its ring register to the pin takes about 1.5 ns of the 50 ns left. On the first pass's layouts with the rebuilt engine, ``scripts/bus_plan/run.sh`` passed with 0 of 36 rows missed (``ring_out`` of ``u_engine_3``: 41.86 of 50 ns). The engine rebuilt with the new output delay came out with the same slack (+1.116 ns setup, +0.059 ns hold at ff) and passed sign-off.

Utilization
-----------

The floorplan check holds the placed database, from which the specification derives both outlines, to its target within one point (engine 50%, top 46%), and reports the checked layout's own figure beside it.

Release 1.0 build
-----------------

The release build's post-route clock balance read the engines' registers at 5.750 to 6.129 ns and set the target at 5.321 ns. It took out 223 delay cells, the engines' chains among them, and added 149, and predicted every group and engine between 5.217 and 5.510 ns. Sign-off's extraction of the final layout then read (``make check-flat-timing``, late arrivals with the derate):

=============  ===========================  ===========================  ===========================
Figure         First pass (ss)              Release (ss)                 Release (tt / ff)
=============  ===========================  ===========================  ===========================
Insertion      6.691 ns                     5.687 ns                     3.182 / 2.111 ns
Skew           0.977 ns                     0.487 ns                     0.273 / 0.184 ns
Engine sinks   5.882 to 6.268 ns            5.200 to 5.576 ns            2.909 to 3.091 / 1.927 to 2.036 ns
SRAM pins      5.743 to 6.146 ns            5.417 to 5.687 ns            3.030 to 3.169 / 2.007 to 2.104 ns
Top sinks      5.713 to 6.691 ns            5.292 to 5.686 ns            2.954 to 3.182 / 1.952 to 2.111 ns
Setup (func)   +0.236 ns                    +0.391 ns
Hold           +0.130 ns, -0.011 ns at ff   +0.302 ns, +0.047 ns at ff
=============  ===========================  ===========================  ===========================

Both clock limits are met at every corner in both modes, with 0.31 ns of insertion and 0.21 ns of skew to spare at ss. The aim of 5.4 ns was missed by 0.29 ns: the latest sinks are the buffer SRAMs' write clocks, whose leaf branches carry no delay cell that the balance could take out.

Sign-off of the top (``make signoff``, and the ``--record`` run on the same layout) passed every check but ``electrical``: 107 pins over the 0.75 ns slew limit at ss and 7 at tt, and one pin over its capacitance limit. The worst net is driven by ``_35330_`` (nor2_4), at 1.716 ns and 179.3 fF with three antenna diodes on it. The post-route repair, which sized 43 drivers on its own extraction with the same rules, did not list that driver, and its report before the repair did not show the net over the limit, so the repair's view of some nets differs from sign-off's. The cause was not found in this pass. The ring clock's group nets (clkbuf_16, 0.877 ns) are among the misses, since the repair no longer buffers a clkbuf_16. Before the closure the top had 100 such pins, led by the SRAM address pins at 1.014 ns; no SRAM pin is among the misses now.

The bus plan run (``make check-bus-plan``) holds 33 of 36 rows, the ring output of ``u_engine_3`` now at 41.911 of 50 ns. The hold side of the result bus budget at ff misses at ``u_engine_1`` to ``u_engine_3`` by 12, 12 and 16 ps: the balance clocks the slice registers that late after the engines' mean arrival plus the hold uncertainty. The paths keep 0.096 to 0.099 ns of hold slack at ff.

Not run in this pass: the engine alone in flat timing (``make check-flat-timing-engine``), and a second ``make signoff`` from an empty build folder at the final commit. The release build's checkout took the repair scripts of commit da71031 before its repair stage, and the earlier stages' inputs are the same at that commit, so a fresh build of it would repeat these stages by content.

``make handoff`` on the release build wrote every view of both levels into ``build/handoff/``. It ran the top's final stage once more first, for a reason in make's view of the stamps that was not found; the netlist it wrote is byte for byte the one that sign-off checked, and the other views come from that run.

The post-route clock balance repeats two pieces of the tree stage: the reading of the engine's latency from its view (``cts.tcl``) and a walk of the clock tree down to its registers (``clock_tree.tcl``), with other stops. They are left apart in this pass so as not to move the tree stage's inputs, and should join at the next rebuild of the tree.


Second pass: slew and the result bus's hold side
-------------------------------------------------

The release 1.0 build left two misses: slew at the top (107 pins at ss, worst 1.716 ns) and the hold side of the result bus budget at ff (12 to 16 ps). This pass found the cause of the first and moved the budget of the second.

Cause of the slew misses
~~~~~~~~~~~~~~~~~~~~~~~~

The release build's routed top was timed at ss three ways with the same script (a probe that is not in the repository): the layout before the repair (``5_route``) on its own extraction, the final layout on the flow's extraction, and the final layout on sign-off's own SPEF. The last two read the same slews to the picosecond, so the flow's extraction now matches sign-off's, and the misses were made by the repair itself:

=============================  =================================  =================================
Net (driver)                   Before the repair                  Final layout
=============================  =================================  =================================
``_03450_`` (``_35330_``)      nor2_4, 51 fF of wire, 0.626 ns    nor2_4, 167 fF of wire, 1.714 ns
``_03767_`` (``_35659_``)      o21ai_0, 3 fF of wire, 0.389 ns    o21ai_0, 22 fF of wire, 1.465 ns
``_03772_`` (``_35664_``)      nand3_1, 37 fF, 0.941 ns           nand3_2, 82 fF, 1.083 ns
Output pins over 0.75 ns       23                                 10
=============================  =================================  =================================

The repair had sized 43 drivers up and, as every cell it touched must be legal again, the detailed placer moved the grown cells, some 37 um (``_35660_``, a load of ``_35659_``, from x = 1,092 to 1,129 um). The nets on those cells were routed again, some with long detours. The sized drivers themselves then met the limit, but their neighbours' nets did not, and no timing of the extracted result followed. The moved cells lie in the logic between the two SRAM rows (y = 532 to 729 um), packed to 80 to 92% in 50 um squares.

The repair now runs in four rounds (``5_3_eco`` to ``5_6_eco``), each on a fresh extraction of the round before with sign-off's rules. In every round a net whose worst pin is over 90% of the limit gets the smallest stronger driver that brings it to 80% on the extracted wires (a resized cell keeps its net's parasitics in the timer), the drivers behind each resized cell are sized in turn where the larger input load takes their nets over, a net that the largest driver cannot bring down gets a buf_8 halfway to its far loads, and a clkbuf_16 over the limit gets a copy halfway to each far load. Round 1 also balances the clock and buffers the ports, as before; every round repairs hold.

The rounds were tried on the release build's data before the build below, each from the round before, with the probe counting nets at ss:

==========================================================  ===================================================
Trial                                                       Result at ss after extraction
==========================================================  ===================================================
Round 2 on the release repair's result, buffer beside the   5 output pins over 0.75 ns (worst 1.088 ns, a
driver where sizing was not enough                          driver of a resized cell)
The same with a repeater halfway to the far loads           3 output pins over 0.75 ns (worst 1.093 ns)
Round 2 with the cells within 15 um of each changed cell    stopped: the detailed router still had 2,691
free in legalization                                        violations after four iterations, 4 minutes each
Rounds 2 and 3 with drivers of resized cells sized too      one data net over (``_35550_``, 0.840 ns), whose
                                                            repeater was legalized 65 um from its place
Round 4 on that                                             no net over 0.675 ns but four clock nets at 0.690
                                                            to 0.732 ns, under the limit
==========================================================  ===================================================

The trial with neighbours free was dropped. The copy of the ring clock's group buffer was placed beside the farther half of its loads in the first trials; those loads lie 1,300 um apart, so the copy's own net read 0.84 ns, and each far load now gets its own copy.

Hold side of the result bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice input register in ``u_slice_e`` is clocked through the slice's clock gate and three clkbuf_16 levels, 0.15 ns after the engine's mean arrival at ff on the release build (flat timing, ``u_engine_1``: capture at 2.031 ns, engine mean 1.881 ns). The engine's result budget had let the outside need the result only to the mean plus the 50 ps of hold uncertainty. The engine's constraints now hold ``res_valid`` and ``res_data`` 0.1 ns past the mean (minimum output delay -0.1 ns), which the engine's own clock-to-output path, about 0.27 ns at ff, covers, and the bus plan counts that hold. On the release build's layout the result rows' hold side at ff then reads +0.137, +0.088, +0.088 and +0.084 ns (``bus_slack.tcl`` at ff on the release build's sign-off netlists and parasitics). The engine rebuilt against it came out with the same setup slack, +1.116 ns, and +0.059 ns of hold at ff, and passed sign-off.

Builds of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~

Two builds ran ``make -j2 signoff`` with ``THREADS=8`` from an empty ``build/`` in a clean checkout. With ``-j2`` the engine's sign-off runs beside the top's flow; every stage still runs at eight threads, so its result is the one a serial run gives.

==============  ==========================================================  ============================================================
Build           Flow                                                        Outcome
==============  ==========================================================  ============================================================
First try       Three repair rounds (commit 165a898)                        Stopped in the engine's first repair round: the slew scan
                                                                            read the open outputs of tie cells as a net named NULL, and
                                                                            the log check stops on the timer's warning.
Third-round     Three repair rounds, the fixes of commit e6d8a1d            Engine SIGNOFF PASS. Top: sign-off read no slew or
build                                                                       capacitance miss, and failed only because the two pending
                                                                            rows no longer matched a failure (30 checks passed). Every
                                                                            project check passed, the bus plan in all 36 rows.
Release 1.1     Four repair rounds (commit 02614b9); the emptied pending    See below.
                list of commit 38b7015 was pulled into its checkout before
                the top's sign-off ran
==============  ==========================================================  ============================================================

The third-round build's repair, per round at the top (its logs): round 1 found 58 nets over 90% of the limit, sized 51 drivers, added 9 repeaters or buffers and split the ring clock's group buffer into two copies, and the clock balance took out 223 delay cells and added 149; round 2 found 13 nets, sized 10 drivers (two of them behind a resized cell) and added 2 repeaters; round 3 found 6 nets and sized 2 drivers. On its final layout the only nets over 90% of the limit at ss were four clock nets at 0.689 to 0.733 ns, which the repair leaves alone below the limit itself (the probe above). The release build's rounds 1 to 3 take the same inputs and run the same code, and its round 4 starts from that layout; the release build's own figures are below.

The ring clock's skew rose from 0.375 ns to 1.013 ns at ss and its insertion from 4.308 ns to 4.703 ns (flat timing, info only; the specification sets the clock limits on ``clk``), earliest and latest both at the top's ring node registers. The split of the ring clock's group buffer is the one repair change on that tree, but its share was not timed apart. Hold is met across both levels (flat hold +0.359 ns at ss, +0.051 ns at ff), and the ring's port budgets hold with the margins of the bus plan.

Release 1.1 build
~~~~~~~~~~~~~~~~~

The release build's rounds 1 to 3 made the same edits as the third-round build's, and its round 4 found four nets over 90% of the limit, all of them clock nets under the limit itself, and changed nothing. Its final netlists, DEF and SPEF files of both levels equal the third-round build's line for line, apart from the SPEF files' date lines, so the ``--release`` and ``--record`` runs that read the third-round build's layout stand for it. Figures at ss unless named (``make check-flat-timing``, ``make check-bus-plan`` and sign-off):

===================================  =============================  ==============================
Figure                               Release 1.0                    Release 1.1
===================================  =============================  ==============================
Top sign-off                         FAIL on electrical             PASS, 31 checks; ``--release`` PASS
Pins over the 0.75 ns slew limit     107 at ss, 7 at tt             none
Pins over their capacitance limit    1 (179.3 fF, limit 154.7 fF)   none
Setup, flat (func / shift)           +0.391 / +8.735 ns             +0.413 / +8.738 ns
Hold, flat (ss / ff)                 +0.302 / +0.047 ns             +0.359 / +0.051 ns
Insertion and skew of ``clk``        5.687 / 0.487 ns               5.686 / 0.486 ns
Bus plan                             33 of 36 rows                  36 of 36 rows
Result bus hold side at ff           -0.016 to +0.037 ns            +0.084 to +0.129 ns
``ring_out`` of ``u_engine_3``       41.911 of 50 ns                41.941 of 50 ns
Ring clock skew (info)               0.375 ns                       1.013 ns
Top cell area (sign-off)             466,728 um2                    467,298 um2
===================================  =============================  ==============================

The release build's checkout took one commit during the run: the emptied pending list (commit 38b7015) was pulled in after the flow had started and before the top's sign-off, because the third-round build had shown that the two electrical rows no longer matched a failure. No stage of the flow reads that file, and the checks' scripts are those of commit 02614b9.

Not run or left open in this pass: the engine alone in flat timing (``make check-flat-timing-engine``); a ``make signoff`` from an empty build folder at the commit that holds these records (its flow files are those of commit 02614b9); the timing of the ring clock's split apart from the rest of the repair. ``make handoff`` on the release build ran the top's final stage once more before writing the views, as it did on the release 1.0 build, for a reason in make's view of the stamps that was again not found. The logic between the SRAM rows stays packed to 80 to 92%, which is why the repair needs its rounds; placement there was not changed in this pass.

Third pass: the ring clock, antenna figures and the hand-off
------------------------------------------------------------

Release 1.1 signed off both levels but left the ring clock outside the clock targets, the engine's inputs without antenna figures, the input band packed and ``make handoff`` running the top's final stage again. This pass fixed each at its cause. The RTL is unchanged.

Ring clock
~~~~~~~~~~

The ring tree was walked buffer by buffer at ss on the release 1.1 build, on its routed database before the repair (``5_route``) and on its final layout, each with its own extraction (a probe that is not in the repository). Before the repair the top's 156 ring registers lay within 3.966 to 4.304 ns. The ring region's group buffer (``ring_clk_node_group1_0``) drove four group buffers, one of them at (113, 1398) um for a single load: the lockup latch ``scan_lockup_8``, which stands beside engine 0 and joins the ring node's scan chain to the engine's. Its net's slew (0.848 ns) made the repair's first round split the group buffer into two copies halfway to the far loads. The two split branches came out 0.2 to 0.3 ns earlier, the head buffer 0.34 ns later with the copies' wire on its net, and the two branches left on the group buffer 0.4 ns later, with their delay cells from the tree stage unchanged, so the ring registers spread from 3.690 to 4.703 ns.

The tree stage now hangs ``scan_lockup_8`` on engine 0's ring branch buffer, as the other three ring lockup latches hang on theirs, so the ring region covers the port-0 strip alone and the repair split nothing on either tree. The post-route clock balance now balances ``ring_clk`` with the engines' ``ring_clk`` pins as one tree, as it does ``clk``, in the first repair round and again in the second on the first round's extraction. On the release 1.2 build it took 5 delay cells out of the ring tree in round 1 and found nothing to change in round 2.

The flat timing check holds ``ring_clk`` to the same insertion and skew limits as ``clk`` at every corner in both modes. ``make check-flat-timing-ring-fault`` loads the engine's ring clock net a thousand times in the engine's SPEF and expects the check to fail on ``ring_clk`` alone. It ran in ``make signoff`` on the release 1.2 build and failed as expected (240.165 ns of ring clock insertion at ss, ``clk`` passing).

Clock balance procedures
~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage and the post-route balance now share one reading of the engine view's latency and one walk of the tree to its sinks (``flow/btag_top/clock_util.tcl``). The joined balance, run on the release 1.1 build's routed database, took out 223 delay cells and added 149 for ``clk``, as the release 1.1 balance did. The walk of ``flow/common/clock_tree.tcl`` that the engine uses is still separate, because joining it would move the engine's tree stage.

Antenna figures at the engine's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's abstract LEF now carries ``ANTENNAGATEAREA`` on its 113 inputs (0.126 to 16.665 um2, ``scan_en`` the largest), ``ANTENNADIFFAREA`` on its 81 outputs (0.891 um2, every one a ``buf_4``) and on the two inputs with diodes, and partial metal areas of the engine's own wire on 192 pins. Two inputs, ``bc_track[61]`` and ``bc_track[62]``, have nothing on them inside the engine and get a gate area of 0. On the release 1.1 top the new LEF showed 12 nets breaking the antenna rule that the old one hid (``check_antennas``), ten of them ``bc_track`` bits of engine 3 on met3. The top's repair now sees them: its global-route step found 773 violations in its first round, and the final netlist holds 5,381 diodes against 5,243. The top's sign-off reports ``antenna`` with no note (release 1.1: "not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of btag_engine"), and DRC and LVS stay clean. ``make check-antenna-lef-fault`` renames one pin and turns an output into an input in a copy of the LEF and expects the figures' writer to stop. It failed as expected in ``make signoff``.

The diodes on the reset nets to the engines are endpoints of the reset ports' exceptions, which now cover 6,020 endpoints instead of 5,960. Sign-off's ``record`` check failed on that figure in the release build's ``make signoff``, and ``signoff run --record`` on the same layout recorded it.

Hand-off
~~~~~~~~

``make handoff`` right after ``make signoff`` on the release 1.2 build stopped at the top's final stage, as on the two earlier release builds, now with make's own account (``--debug=v``): the top's ``6_final.odb`` was to be remade although its only prerequisite, the content stamp, was older and had not been rewritten. It happened only when the engine's views were written earlier in the same make; ``make`` of any single view, or of all of them with the engine's already written, ran no stage. No stamp differed. The hand-off now proves every final-stage file up to date with ``NO_FLOW`` set, which stops on any stale stage and keeps make's account of why, and then writes the views with those files held by ``make -o``. The sign-off checks in ``make signoff`` run with ``NO_FLOW`` set too, so ``make check-flat-timing``, ``make check-bus-plan``, ``make check-ir``, the floorplan, scan and latency checks ran there without a flow stage. Every stamp now also writes the list of its inputs with their hashes, and keeps the list before.

A probe that changed ``flow/common/finish.tcl`` and changed it back showed a weakness of the stamps: the stamp is rewritten twice, ends with its old hash but a new date, and its stage then counts as out of date. The release build's engine stamp was set back to its date after that probe; nothing else in the build was touched.

Packing of the input band
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check now reports the densest 50 um squares of the placed and the final layout, and judges the placed one against 80%. Placement is not what packs the band: no square of the top is above 76.2% when placed. The tree stage is: on the release 1.1 build it took the square at (1129.9, 560.9) um from 68.5% to 97.0%, with 31 delay cells stacked on their branches' pins beside 16 leaf buffers of gated branches. The tree stage now puts a branch's delay cells in the least filled 25 um square within 25 um of its pin. A window of 75 um was tried on the release 1.1 placement and dropped: the parent buffers' longer wires made the branches up to 0.2 ns late and the top's spread after the tree 0.89 ns instead of 0.67 ns. With 25 um it was 0.60 ns.

=====================================  =============================  =============================
Densest square of the top              Release 1.1 build              Release 1.2 build
=====================================  =============================  =============================
Placed                                 76.2%, none above 80%          76.2%, none above 80%
After the tree                         97.0%, 19 above 80%            93.3%, 16 above 80%
Final layout                           95.0%, 27 above 80%            93.9%, 26 above 80%
Repair rounds 1 to 4 at the top        58, 13, 6, 4 nets              51, 3, 2, 2 nets
=====================================  =============================  =============================

A net counts in a round at or over 90% of the 0.75 ns limit. The aim of a second round with no such net was missed: that round found one logic net at 0.691 ns, which it sized, and two clock nets below the limit, which the repair leaves to the balanced tree. The latest of those, a south-region group net of ``clk``, reads 0.74998 ns at ss on the flow's extraction, 0.02 ps under the limit; sign-off passed it. The relief of the packing is small, and the input band stays at 87 to 92% on the final layout.

Release 1.2 build
~~~~~~~~~~~~~~~~~

``make -j2 signoff`` with ``THREADS=8`` ran from an empty build folder in a clean checkout of commit 73b665d and took no commit while it ran. The engine came out identical to release 1.1's (netlist and views byte for byte), with SIGNOFF PASS. The top failed sign-off on ``record`` alone (the excepted endpoints above), and every project check passed. ``signoff run --record`` on the same layout recorded the new figures (commit 6faa6ab), and ``make signoff`` ran again in that checkout, at commit 6b2c8e5, whose only other change is the hand-off target: no flow stage ran, since no flow input had changed. Both levels then gave SIGNOFF PASS (29 and 31 checks), every project check passed again, and ``make handoff`` right after it ran no flow stage and wrote all 22 views from an empty hand-off folder. ``signoff run --release`` passed on both levels. Figures at ss unless named (``make check-flat-timing``, ``make check-flat-timing-engine``, ``make check-bus-plan`` and sign-off):

===================================  ==============================  ==============================
Figure                               Release 1.1                     Release 1.2
===================================  ==============================  ==============================
Engine sign-off                      PASS, 29 checks                 PASS, 29 checks
Top sign-off                         PASS, 31 checks                 PASS, 31 checks, after --record
Top antenna check                    note: engine inputs unchecked   no note, 0 nets break a rule
Setup, flat (func / shift)           +0.413 / +8.738 ns              +0.541 / +8.834 ns
Hold, flat (ss / ff)                 +0.359 / +0.051 ns              +0.303 / +0.055 ns
Insertion of ``clk`` (ss/tt/ff)      5.686 / 3.177 / 2.110 ns        5.808 / 3.237 / 2.142 ns
Skew of ``clk`` (ss/tt/ff)           0.486 / 0.268 / 0.183 ns        0.532 / 0.286 / 0.191 ns
Insertion of ``ring_clk``            4.703 / 2.622 / 1.715 ns        3.027 / 1.701 / 1.131 ns
Skew of ``ring_clk``                 1.013 / 0.541 / 0.350 ns        0.121 / 0.075 / 0.046 ns
Engine alone, flat                   not run                         setup +1.116 ns, hold +0.057 ns at ff
Bus plan                             36 of 36 rows                   36 of 36 rows
Result bus hold side at ff           +0.084 to +0.129 ns             +0.065 to +0.135 ns
``ring_out`` of ``u_engine_3``       41.941 of 50 ns                 42.003 of 50 ns
Top cell area (sign-off)             467,298 um2                     466,731 um2
Power (top, sign-off)                115.4 mW                        115.3 mW
===================================  ==============================  ==============================

The ring clock now meets the clock targets at every corner, with 0.58 ns of skew to spare at ss. The core clock lost 0.12 ns of insertion and 0.05 ns of skew: the post-route balance set its target at 5.396 ns instead of 5.321 ns, and the buffer SRAMs' write clocks are again the latest sinks (5.808 ns, 0.19 ns under the limit). The tree stage's delay cells in their new squares are the one change on that tree; their share of the 0.12 ns was not timed apart.

Not run or left open in this pass: a ``make signoff`` from an empty build folder at commit 6b2c8e5 or later, whose flow inputs equal those of 73b665d; the timing of the delay cells' new squares apart from the rest of the core clock's change; a placement change for the input band, which the tree stage packs; and the engine's own packing on its south edge (97.2% final), since the engine was not placed again.

Fourth pass: spare cells and the two-track tag rule as a metal-only change
--------------------------------------------------------------------------

Release 1.3 puts spare cells into both levels, builds and signs off that base, and then makes one change of function, the two-track tag rule, as a metal-only change of the top on the base top's final database. The RTL of the base is that of commit db50580, and ``rtl/`` is now part of the specification's lock.

The release 1.3 record build is this pass's build, in one build folder that was empty at its start, with ``THREADS=8``. The engine ran three times as the fixes below landed, the top once from synthesis, and again from its first repair round after the padding fix below. Its base flow is that of commit 985bebb. It is a record build, not the release build, which must run again from an empty folder.

Spare cells and the engine's packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/spares.tcl`` places the clusters after global placement (Spare cells in the floorplan document). The first engine build with spares failed two ways, and both causes were in the new steps:

* The spare registers took part in the tree stage's grouping of the ungated registers. Each one stands alone among logic, and the grouping halves the registers across the wider side until a group fits 12 registers within 60 um, so the outliers split their neighbours' groups: 93 ungated leaves instead of 52, 28 of them with one register, 125 delay cells instead of 86, and sign-off's power at 7.58 mW instead of 6.20 mW, 1.32 mW of it in the clock tree. The tree stages of both levels now build the leaves without the spares and then hang each spare register on the nearest ungated leaf.
* The engine's ports were buffered ahead of global placement, to give the placer the port buffers that the tree stage used to insert on the pin row. The scan outputs are still tied at that point, so ``scan_out[1]`` and ``scan_out[2]`` got no buffer once the chains were stitched, and sign-off's electrical check failed on them. The outputs are now buffered right after the stitch, and the inputs ahead of global placement.

The engine's south edge packed to 97.2% in the square at (102.8, 2.7) um on release 1.2. Its cause was the same as the top's input band in the third pass, the tree stage: in that square, from the placed database to the tree stage's, the port buffers (16 more), the hold buffers (16) and the branch delay cells (16, stacked on their pins) came in beside the tree's leaves. The port buffers now go in at placement, where the placer spreads the logic around them, and the engine's delay cells go to the least filled 25 um square beside their branch pin, as the top's do. The fix was judged on the placed database and after the tree (``make check-floorplan-btag_engine`` and the same script on ``4_cts.odb``).

On the release 1.3 record build both levels are placed within their targets: the engine at 50.4% and the top at 46.2%. Release 1.2 placed them at 49.4% and 46.1%. The engine's final layout reaches 85.4% in that south-edge square, with 3 squares over 80% (release 1.2: 97.2% and 5). Engine sign-off then passed every check but ``record``, whose figures the spares and the new placement moved (power 6.20 to 6.55 mW, setup slack 1.116 to 0.866 ns, 800 excepted endpoints for 796), and ``signoff run --record`` recorded them.

The top's sign-off on the same build failed ``clocks`` and ``record``. Four spare registers' clock pins read up to 153.84 ps at tt (``spare_05_dfrtp_0/CLK``), against sign-off's 150 ps. The tree stage hangs a spare register on the nearest ungated leaf of its region, and in the east region those leaves lie far from the spare clusters. The reset ports' exceptions now cover 5,912 endpoints instead of 6,020. Both stay open (``signoff/pending``), and the top was not recorded. A probe of the final database (not in the repository) found six of the east region's spare registers on one ungated leaf (``clk_south_0_7910303``), 137 to 517 um from it, while a gated leaf lies 5 to 82 um from each spare. Hanging a spare on a gated leaf would gate its clock, so the next build needs a leaf of its own for the spares that no ungated leaf lies near.

Figures of the base at ss unless named, from the release 1.3 record build (``make check-flat-timing``, ``make check-ir``, ``make check-bus-plan``, the floorplan check and sign-off):

===================================  ==============================  ==============================
Figure                               Release 1.2                     Release 1.3 record build
===================================  ==============================  ==============================
Engine sign-off                      PASS, 29 checks                 PASS, 28 checks, after --record
Top sign-off                         PASS, 31 checks                 FAIL: clocks, record
Setup, flat (func / shift)           +0.541 / +8.834 ns              +0.462 / +8.661 ns
Hold, flat (ss / ff)                 +0.303 / +0.055 ns              +0.248 / +0.055 ns
Insertion of ``clk`` (ss/tt/ff)      5.808 / 3.237 / 2.142 ns        5.654 / 3.168 / 2.103 ns
Skew of ``clk`` (ss/tt/ff)           0.532 / 0.286 / 0.191 ns        0.422 / 0.242 / 0.170 ns
Insertion of ``ring_clk``            3.027 / 1.701 / 1.131 ns        3.013 / 1.689 / 1.129 ns
Skew of ``ring_clk``                 0.121 / 0.075 / 0.046 ns        0.247 / 0.134 / 0.092 ns
Engine alone, sign-off               +1.116 ns, +0.057 ns at ff      +0.866 ns, +0.059 ns at ff
Bus plan                             36 of 36 rows                   36 of 36 rows
Static drop, top alone (VPWR/VGND)   0.065% / 0.180%                 0.065% / 0.181%
Placed utilization (engine / top)    49.4% / 46.1%                   50.4% / 46.2%
Densest final square (engine / top)  97.2% / 93.9%                   85.4% / 95.3%
Power (engine / top, sign-off)       6.20 / 115.3 mW                 6.55 / 117.1 mW
===================================  ==============================  ==============================

Every project check passed on the base: flat timing of both levels and of the engine alone, the drop, the bus plan, the floorplan and scan targets, broadcast latency, the four-state reset and scan shift, and each check's fault case. The scan check first failed at the top, because it left out spare registers by their own names, and an engine's spares go by the engine's path there (``u_engine_0/spare_00_dfrtp_0``). It now matches the last part of the name, and it passes.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

``eco/tag_rule.tcl`` finds each slot's tag register and count bits by their RTL names and builds the new condition from the nearest spare cluster that still holds a form. It uses one or-and form (two o21ai and a nand2) and one nor-aoi form (two nor2, an inverter and an a21oi) per cluster, so two slots can share a cluster. The 12 slots took 40 spare gates from 8 clusters, eight slots in the or-and form and four in the nor-aoi form, 66 to 570 um from the tag registers (median 134 um). Slot 2 of slice 2 lies farthest, because cluster 19 serves that slice's other two slots and the next cluster in the spine is 560 um away. The edit changes 116 nets: the 40 new nets of the forms' outputs, the 12 tag registers' old inputs, the 48 count bits and the 16 tie nets of the used clusters.

Two ways of routing the change were run on the base top:

* **Every other net held.** A scratch session from the DEF turned every unchanged net into a special net with its wires as special wiring, and routed the changed nets alone on met1 to met3. On the top's routed database before its repair rounds (``5_route``), the router left about 90 markers, shorts and spacing errors at the spare clusters, where held wires crossed pins that no wire had served before (the spares' outputs and their untied inputs). Keeping each count bit's old wiring and routing only a branch from its nearest old pin cut the new wire from 16.2 to 5.2 mm, and left 89 markers. Freeing the held signal nets named in the markers, round by round, left 143, 78 and 55 markers after three rounds with 65 nets freed. The way was dropped for this build.
* **Incremental routing on the final database.** The committed flow routes the change as the repair rounds do: ``global_route -start_incremental`` before the edit, ``-end_incremental`` after it, with met4 and met5 given no global-routing capacity, then ``detailed_route``. It left no marker in 16 minutes, but its repair moved neighbouring wires. Sign-off's frozen check counts 641 rerouted nets and changes on every held layer: 108 on via3, 109 on met4, and 4 each on via4 and met5. One count bit, ``u_slice_0.g_slot[2].count[1]``, also lost its old wiring on via3 and met4, which the edit frees.

The repair rounds of the top's first base build stopped on a padding check: the route stage's antenna repair had put a diode against a tie cell (``u_buffer_bank0.u_ram_low_5762``), and ``check_placement`` rejected it after the repair's legalization. The repair rounds now free such a neighbour, legalize it with the repair's cells and route its nets again. One cell was freed on this build.

The routed change misses timing as well. Setup at ss is -1.022 ns on slot 2 of slice 0, from ``u_slice_0.result[60]`` through ``spare_20_o21ai_0`` and ``spare_20_nand2_0`` to ``u_slice_0.evaluated[2]``. The count register's ``sdfxtp_1`` and the old input's ``a21oi_2`` each drive about 0.19 pF to the cluster 230 um away, and reach slews of 2.8 and 3.5 ns against the 0.75 ns limit. Five nets break the antenna rule's side-area ratio (407 to 1,081 against 400), and no diode can be added. Among them are a moved neighbour (``net6682``) and the tag net of slot 2 of slice 1. The change therefore needs spares nearer the slices, or a buffer spare on each long net, and a route that holds the held layers. Neither was built in this pass.

Sign-off of the change (``signoff run signoff/btag_top_eco.toml`` on the record build, ``runs/signoff_btag_top_eco_1_3.txt``) passed 26 checks and failed 7. The logic of the change holds: ``equiv`` proves the rewired netlist against the synthesis of the patched RTL, ``rtl`` against the patched RTL, and the patched bench passes on the RTL, in ``gatesim`` on the change's netlist, in ``coverage`` (100% of lines and branches) and in ``mutants`` (28 of 30 and 18 of 20). Its three faults fail first_event as they must. The goals hold, with no cell added, removed, resized or moved, and so do DRC, LVS, the drop and the frozen check's ports, pins, pin order, outline, placement, base layers and clock tree. It fails ``slack``, ``electrical`` and ``antenna`` on the long nets above, ``frozen`` on the held layers, ``routing`` on 10 shorts between wires that the router put on met4 and the base's metal fill there, ``clocks`` on the base's four spare clock pins, and ``record``, which has no row for the change. Each stands in ``signoff/pending``.

The project's checks on the change's layout passed the floorplan and scan targets, the drop (top alone 0.064% and 0.129%), the bus plan (36 of 36 rows), broadcast latency (2 cycles for every engine), the four-state reset of the patched RTL and scan shift through every chain. ``make check-flat-timing`` failed setup at ss, on the same path as sign-off. ``make check-eco-paths`` gives each slot's count-to-tag slack before and after (``runs/eco_paths.txt``). Setup falls from +5.1 to +6.0 ns to between -1.022 and +4.668 ns, and hold at ff rises on every slot.

``make handoff`` on the record build ran no flow stage and wrote all 22 views, the top's from the change. Those views are of a change that is not signed off.

Not run or left open in this pass: the repair of the spare clock pins, spares or buffers that bring the change's nets within their limits, a route that holds via3 to met5 and closes, sign-off and the record of the change and of the top, and a release build from an empty folder. The bench's author saw the first lines of ``eco/rtl.patch``, which hold the condition that the change request states.
