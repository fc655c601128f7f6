Acton-BTAG specification
========================

Acton-BTAG tags b-jets from the impact parameters of tracks, for the second-level trigger processor of a collider experiment. It runs at 80 MHz in sky130hd and is built as two levels: the top, ``btag_top``, holds the shared logic and seven SRAMs, and four instances of the hardened cone engine ``btag_engine`` (``u_engine_0`` to ``u_engine_3``, west to east) do the per-cone work. The engine is placed, routed and signed off once and used as a macro in all four places.

What is seen at the ports, the word formats, the exact schedule and the registers are in the interface specification. This document gives the design behind them: the units, the memories, the clocking, the floorplan and the budgets.

.. contents::
   :local:
   :depth: 1

Data flow
---------

A track passes the top's input pipeline once, waits in the track buffer until its event's cones are in the engines, and is then broadcast to all four engines. Preprocessing happens before the buffer, so a buffer entry is a finished track, and the decision latency, which counts from the buffer, contains no preprocessing. Every unit accepts one entry a cycle and one event a cycle, so events of any length follow each other without an idle cycle.

======================  ======  ====================================================================  =====
Unit                    Level   Work                                                                  Edges
======================  ======  ====================================================================  =====
Track input             top     Input register at the west edge, acceptance after reset               1
Sine and cosine         top     Pipelined rotation-mode CORDIC, two micro-rotations a stage           9
Resolution lookup       top     Address from the momentum and pseudorapidity bins, in parallel        2
Beam-spot correction    top     d0 + x sin phi - y cos phi                                            2
Scaling                 top     Corrected d0 times the inverse resolution, clamped                    2
Log-probability lookup  top     Pair of log-probabilities for the saturated significance              2
Track buffer            top     1,024 entries in two banks, prefetch queue of four entries            5
Event sequencer         top     Issues an event once its cone set is ready                            0
Broadcast and loads     top     Broadcast register, one entry station and one load station an engine  2
Cone test               engine  Differences, squares, radius compare, lifetime sign, for every slot   3
Sorted list             engine  Insert into each slot's list of 16, sums and counts                   1
Result return           engine  Every slot's L and N and the engine's largest D, one word an event    1
Jet probability         top     Slice under each engine, threshold by track count                     3
Decision                top     Summary stations east, assembly, output register at the east edge     4
======================  ======  ====================================================================  =====

The input latency P from a track-port sample to the earliest exit from the buffer is 21 edges: 16 to the buffer writer, and 5 from the write to the exit (write, two cycles before the read, the read, and the prefetch queue).

The jet probability of a cone is P = exp(-L) sum over k < N of L^k / k!, with L the summed log-probability and N the number of tracks summed. P falls monotonically with L for each N, so the test P < P_cut is exactly L >= L_cut(N). The ring loads the 16-entry ``L_CUT`` table, indexed by N - 1, and each of the four slices holds its own copy, written by the same ring write. A cone is tagged only with N >= 2: for N = 1 the jet probability is the one track's own probability, so a single mismeasured track would tag a light-quark jet. ``L_CUT[0]`` stays in the table and tags nothing. Both lifetime signs enter a cone's list, each track with the log-probability of its own sign, because the list keeps the 16 largest signed values and the negative ones fall out first.

Latency
-------

Edge 0 is the edge at which an event's last entry enters the broadcast register, which the interface specification defines as the entry leaving the buffer.

=====  =======================================================================
Edge   Step
=====  =======================================================================
1      Entry station under each engine
2      Engine input register (broadcast latency 2 for every instance, bound 5)
3-5    Cone test
6      List insert, sums and result register
7      Slice input register under the engine
8-9    Evaluation
10-11  Summary stations to the east end
12     Decision assembly
13     Output register at the east edge
=====  =======================================================================

The decision leaves 13 edges after the last entry leaves the buffer, against the specification's bound of 41. The 28 spare edges are for stations that timing closure may need, and each one added goes into the bus plan.

Memories
--------

=========  =================================  =====================================  =================  ===============
Instances  Macro                              Use                                    Port 0 (rw)        Port 1 (read)
=========  =================================  =====================================  =================  ===============
4          sky130_sram_2kbyte_1rw1r_32x512_8  Track buffer, two banks of 512         Buffer write       Buffer read
2          sky130_sram_1kbyte_1rw1r_8x1024_8  Inverse resolution, low and high byte  Ring table access  Pipeline lookup
1          sky130_sram_1kbyte_1rw1r_32x256_8  Log-probability pair                   Ring table access  Pipeline lookup
=========  =================================  =====================================  =================  ===============

Both ports of every SRAM are clocked by ``clk``. Read data is valid after the falling edge, so each read port has a capture register placed against its data pins, with half a cycle to reach it. A buffer entry is read no earlier than the second cycle after it was written, so the two ports never meet on one address in one cycle. Port 0 of the table SRAMs is driven by registers that are not reset asynchronously, and both resolution SRAMs share one select register, so a reset during a table write leaves the entry written or unchanged. Every SRAM sits behind a wrapper module (``buffer_ram``, ``resolution_ram``, ``logprob_ram``).

Cone storage
------------

Each engine holds four cone sets of CONES_PER_ENGINE slots, and event *k* uses set *k* mod 4 in every engine. Each engine has its own cone queue of 8 entries in the top and its own load bus, and a load names its set and writes up to CONES_PER_ENGINE of its slots. In one edge an engine's loader takes every queued cone of the event at the head of its queue, once that event's set is free, which is from the edge at which the last entry of the event four before it leaves. The interface specification gives the exact rule (Cone side).

The storage of cones cannot be sized against a track backlog alone. A long event whose cones arrive after its last track delays the broadcast by the event's length, and because the track stream can be busy every cycle, that delay never drains. The cones of every shorter event that follows then wait for the whole delay, so the storage needed grows with the ratio of the longest to the shortest event, up to thousands of cones. The interface therefore bounds when each event's cones may arrive, against the track stream as seen at the ports. They must arrive by 17 edges after the event's first entry is sampled, so that no entry ever waits for its set. No cone may find its engine's queue full, and no ``cone_last`` may find the event record queue full, when the queues are followed with every entry leaving at its earliest edge. These two rules let the cones and end marks of an event arrive as early as the queues allow.

Under these bounds the broadcast never waits for a load, at every CONES_PER_ENGINE from 3 to 5. A queued cone of event *k* can be loaded from the edge max(*m* + 2, *X*), where *m* is the edge at which it was sampled and *X* the exit of the last entry of event *k* - 4 (no *X* for *k* < 4). Cones arrive in event order and sets are freed in event order, so every cone of an earlier event reaches that edge before any cone of event *k*. The cones that can be loaded and are not yet loaded therefore belong to one event and stand at the head of the queue, at most CONES_PER_ENGINE of them, and each is loaded at exactly its edge. The first bound puts *m* at *F* + 17 at the latest, where *F* is the edge at which the event's first entry is sampled, and events *k* - 3 to *k* - 1 have an entry each, so event *k*'s first exit is *X* + 4 or later. The set of event *k* is then ready by *F* + 21, or by three edges before the event's first exit if that is later, so no entry waits for its set. The set count does not bound the broadcast, and the four sets only let cones be loaded ahead of their tracks.

The event record queue holds the cone count and overflow flag of every closed cone event, from the edge after its ``cone_last`` until its event's first entry leaves. A ``cone_last`` that comes with its event's first track holds its record for 20 edges, so one-track events back to back, each with its ``cone_last`` in that cycle, hold 20 records at once. An event without cones has no earliest edge for its ``cone_last``, because it has no cone for a cone queue to hold back, so nothing but the record queue bounds how far such end marks may lead. The queue has 32 records, and the fourth condition of the input contract keeps the stream within them. The cone queues, the loaders and the sequencer number events with 6 bits, because a queued cone's event is at most 33 events ahead of the next event to leave (32 held records and the event in flight).

Outside the bounds the block can stall. Cones that find their queue full are dropped and marked, and end marks that find the record queue full are counted and replayed as empty events, so an event is never mispaired.

Clocks, resets and modes
------------------------

=====  =======  ========  =======  =========
Mode   clk      ring_clk  scan_en  scan_mode
=====  =======  ========  =======  =========
func   12.5 ns  100 ns    0        0
shift  40 ns    40 ns     1        1
=====  =======  ========  =======  =========

The two clocks are asynchronous. Every scan chain stays within one clock domain. Each level has a reset synchronizer for each domain, bypassed by ``scan_mode``. The ring crosses into the core domain only through a four-phase request and acknowledge with two-stage synchronizers, and the held address, data and command are sampled by the core side only while its synchronized request is high. The core reset lasts at least 400 ns and at least four ring periods, so that every ring node sees it.

The table gives the level of ``scan_en`` while a chain shifts. The shift mode's constraints hold only ``scan_mode``, because ``scan_en`` falls for the capture cycles, so its paths to every scan flop and clock gate are timed at the shift clock. The top gives the enable 40% of the period outside, and the engine 60%, because the top spends its share before its own tree reaches the engine's pin. The functional mode holds both at 0.

Clock gates with a test enable (``sky130_fd_sc_hd__sdlclkp``, behind the ``clock_gate`` wrapper, test enable tied to ``scan_en``) gate the cone sets, the sorted lists, the CORDIC stages and the configuration registers.

Clock tree budget
~~~~~~~~~~~~~~~~~

The core clock enters at the southwest corner. Its trunk runs to a root in the input band at the die's middle. The root feeds the input band, the table SRAMs and the buffer SRAMs' write clocks, and a split at the spine's middle, reached through the middle gap of the buffer row. The split drives the four engine branches along the spine, each ending in a buffer that drives both the engine's clock pin and its entry station, slice and return registers, so that boundary paths share as much clock path as they can.

A wire's RC on met3 to met5 is small beside a clkbuf_16's own delay of about 0.3 ns, so the trunk's repeaters stand 1,500 um apart, and the path from the port to an engine pin has five buffers: two trunk repeaters, the root, the split and the engine's branch buffer.

All figures are late arrivals with the 5% derate at the slow corner, at every flip-flop and SRAM clock pin of ``clk``, as the project's flat timing check reads them. The first routed layouts read 6.691 ns of insertion and 0.977 ns of skew, with 3.9 ns from the port to an engine pin. The split for the release build is:

=====================================  =============  ==========================================================
Part                                   Budget (ns)    Basis
=====================================  =============  ==========================================================
Engine's own tree, pin to registers    2.36 to 2.71   The engine's final layout alone, spread 0.355 ns. The engine's tree is not rebuilt.
Top, port to each engine pin           2.3            Five clkbuf_16, against 3.55 ns with repeaters every 600 um
Engine registers through both levels   4.66 to 5.01   The two rows above
Window for the top's own registers     4.55 to 5.15   Every top register within 0.5 ns of every engine register
Insertion through both levels          5.2 at most    Aim 5.4 ns, specification 6.0 ns
Skew through both levels               0.5 at most    Specification 0.7 ns
=====================================  =============  ==========================================================

The release 1.2 build measures, at ss: the engine registers at 5.277 to 5.672 ns, the top's own registers at 5.379 to 5.798 ns and the SRAM clock pins at 5.528 to 5.808 ns, so 5.808 ns of insertion and 0.532 ns of skew. The top's path to the engine pins came out at about 3.0 ns, not 2.3 ns, so the engine registers arrive about 0.6 ns later than budgeted, and the top's latest registers, the buffer SRAMs' write clocks, set the insertion. The top's own registers are balanced to the engines' mean internal latency, read from the engine's slow-corner view, first on placement parasitics and then on global-route parasitics, in steps of one clkbuf_8 (about 0.2 ns) to within 0.1 ns of the target. The balance reads the top's branches on estimated parasitics and the engines' latency from a view of their extracted layout, so the window leaves about 0.1 ns on each side for the difference. On a boundary path about 2.6 ns of clock path inside the engine and the top's region is not shared, and the 5% derate on it adds about 0.13 ns of pessimism to each side, which the hold delay cells must cover at both the fast and the slow corner.

The ring clock is held to the same targets. Its period of 100 ns leaves its paths slack, so its tree is built for the skew between the ring node's registers and the engines' ring chains, which the ring's hold and the lockup latches of scan chain 8 depend on. The ring clock enters on the south edge. A root buffer beside the pin drives the head of the ring node's region in the port-0 strip, and a trunk north to a split at the spine's middle, which drives one branch buffer under each engine's ``ring_clk`` pin. Each branch buffer also clocks the lockup latch in front of its engine's ring chain. The split for the release build is:

=====================================  =============  ==========================================================
Part                                   Budget (ns)    Basis
=====================================  =============  ==========================================================
Engine's own tree, pin to registers    0.72 to 0.75   The engine's final layout alone, from its view
Top, port to each engine pin           2.2            Root, trunk, split and branch buffer
Ring node's registers                  2.9 to 3.1     Balanced to the engine pins' arrival plus 0.736 ns
Insertion through both levels          3.1 at most    Specification 6.0 ns
Skew through both levels               0.2 at most    Specification 0.7 ns
=====================================  =============  ==========================================================

The release 1.2 build measures, at ss, the engines' ring registers at 2.905 to 2.995 ns and the ring node's at 2.914 to 3.027 ns, so 3.027 ns of insertion and 0.121 ns of skew. Up to release 1.1 the lockup latch before engine 0 hung on the ring node's region, 1,300 um from the other ring registers. The region's group buffer then drove a net across the die, the post-route repair split it to meet the slew limit, and the split left the ring node's registers 1.0 ns apart.

Port budgets count from the mean clock arrival at the registers, so the insertion delay is common to the launch and to the budget. The decision output register therefore has 12.5 - 0.4 - 5.6 = 6.5 ns from its clock pin to ``dec_data`` at the pin, whatever the insertion, and it sits at the east edge next to its pins. The sign-off check of port registers holds every port register within 3% of the period (0.375 ns) of the mean arrival.

Floorplan
---------

The outline follows from the first synthesis. Utilization counts cells, taps and macros over the level's own core. The top's own core is its die less the engine footprints, and the project's own floorplan check measures it, because sign-off's figure counts the engines as macros.

=====================  =================================  ==========================================================================================================================================================================
Region                 Place (from the southwest corner)  Contents
=====================  =================================  ==========================================================================================================================================================================
Engine row             North edge                         Four engines, 20 um channels with nothing placed in them
Spine                  Under the engines                  Broadcast register, entry and load stations, evaluation slices, summary stations, decision assembly and output register at the east end, read capture registers, ring hops
Buffer row             Under the spine                    Four 32x512 SRAMs in R0, read port (top edge) facing the spine, 60 um apart
Input band             Under the buffer row               Input registers at the west edge, CORDIC and arithmetic running east, cone queues, sequencer, buffer write
Table row              Under the input band               Two 8x1024 and one 32x256 SRAM in R0, read ports facing the input band
Port-0 strip           South edge                         Port-0 registers of the table SRAMs
East of the table row  Southeast                          Ring node, configuration, reset synchronizers
=====================  =================================  ==========================================================================================================================================================================

Outline
~~~~~~~

The engine and the top take their outlines from the utilization targets, measured on the first placed databases.

============  =====================  ==========================================================================================================================================================
Level         Die (um)               Derivation
============  =====================  ==========================================================================================================================================================
btag_engine   820 x 353.6            Width from the engine pitch of 840 um less a 20 um channel. Cells and taps after scan and placement repair are about 141,000 um2, so a core of 814 by 348 um (128 rows) holds them at 50%.
btag_top      3,400 x 1,776          Width from the engine row (4 x 820 + 3 x 20 = 3,340 um) and about 30 um on each side. Cells, taps and SRAMs of the first synthesis are 2,164,200 um2, which at 46% need 4,704,800 um2 of the top's own core. With the four engine footprints (1,159,808 um2) the core is 5,864,600 um2, about 1,756 um high over the 3,340 um width, or 1,754.4 um on the row grid, so the die is 1,776 um high and 1.9 times as wide as tall. The core is inset 10 um on every side, which holds the larger placed area of the mended cone side at 46% within this die (floorplan document).
============  =====================  ==========================================================================================================================================================

The die area target is therefore 6.04 mm\ :sup:`2` for the top and 0.29 mm\ :sup:`2` for each engine. The floorplan document gives the areas behind these figures.

Every SRAM has a 10 um keep-out on each side. The broadcast and load buses run east and west in the spine, inside the top's own area, and turn north into each engine's south-edge pins. The wide result word goes straight down into the slice under its engine, and only the slice summaries travel east. No bus crosses a channel or passes through an engine, so no engine carries a feedthrough. The coordinates, the die size derived from the utilization targets and the power grid are in the floorplan document.

Every engine pin is on its south edge, in one order for all four instances, with ``clk`` at the middle of the edge. The engine routes met1 to met4, with met1 rails and met4 straps, whose straps are its power pins. The top routes met1 to met5 with power on met4 and met5, joins the engines' met4 pins from met5, and joins each SRAM's met4 rings from met5. The static drop limit of 3% is shared as 2% for the top and 1% inside the engine.

Sizes
-----

CONES_PER_ENGINE is the sizing parameter, set once in ``rtl/btag_config.vh``, from 3 to 5. The first synthesis counted the engine's cells with the flow's synthesis script at each value, and the parameter is set to the value whose count comes nearest 17,000, which is 3. The chip cone capacity is then 12, and bits 19 to 12 of the decision word's tag field stay 0.

================  ============  ====================
CONES_PER_ENGINE  Engine cells  Distance from 17,000
================  ============  ====================
3                 15,257        1,743
4                 20,226        3,226
5                 24,917        7,917
================  ============  ====================

The counts of later syntheses are in the run records.

Measured counts
~~~~~~~~~~~~~~~

The counts below come from the first synthesis of the RTL at commit db50580 with the flow's synthesis script, and replace the plan's estimates in the table after them. The top keeps its hierarchy until mapping, so its count is broken down by unit. Its own cells come to 38,675 after flattening, against the 16,000 planned. The CORDIC's seven stages and the track pipeline's multipliers and significance arithmetic take half of them, and each evaluation slice, with its 16 thresholds, takes 2,587.

==================================================  =======
Unit (top)                                          Cells
==================================================  =======
Track pipeline, CORDIC                              12,002
Track pipeline, multipliers and significance        7,665
Evaluation slices (4)                               10,348
Cone input and cone queues and loaders (4 lanes)    4,421
Configuration                                       1,163
Buffer prefetch and track buffer control            1,671
Ring node                                           514
Decision                                            368
Stations (broadcast, 4 entry, 4 load)               445
Sequencer, stream input, resets, SRAM wrappers      339
Top after flattening                                38,675
==================================================  =======

The engine synthesizes to 15,437 cells at three cones an engine, so the first synthesis through both levels comes to 38,675 + 4 x 15,437 = 100,423 cells. After placement and its repair, without taps, the top holds 41,652 cells and the engine 15,348, so 41,652 + 4 x 15,348 = 103,044 cells are placed through both levels (release build). The taps add 36,778 at the top and 3,770 in each engine.

===========  ==================================  ================================================================================================================================================================================================================
Level        Cells (plan)                        Main contents
===========  ==================================  ================================================================================================================================================================================================================
btag_engine  16,500 at 4 cones an engine (plan)  Sorted lists 8,600, cone tests 4,000, sums and counters 1,200, cone sets 700, input and result registers 700, ring node, configuration, clock gates and synchronizers 1,300
btag_top     16,000                              CORDIC 3,600, multipliers 2,100, cone queues 2,300, stations 1,500, evaluation slices 2,800, buffer control and sequencer 1,100, ring, configuration and synchronizers 1,800, decision 300, hold delay cells 500
===========  ==================================  ================================================================================================================================================================================================================

.. include:: cordic.rst

Sign-off names
--------------

=======================  ===============================================================================================================
Item                     Name
=======================  ===============================================================================================================
Levels                   btag_top (design.json, signoff/btag_top.toml), btag_engine (designs/btag_engine.json, signoff/btag_engine.toml)
Clocks                   clk, ring_clk
Modes                    func, shift
Throughput figure        FIGURE tracks_per_cycle, from the sustained workload
Decision latency figure  FIGURE decision_latency, the largest over the run
=======================  ===============================================================================================================
