Integration notes
=================

Acton-BTAG sits once on the trigger processor chip, beside its link receivers. This note says what the chip around it must provide. The port-level rules themselves are in the interface specification.

Clocks and resets
-----------------

``clk`` comes from the chip's clock recovery macro and enters at the southwest corner of the block. The block's own tree balances every register, SRAM and engine clock pin to it, and its port budgets count from the mean arrival of that tree, so the chip's timing of the two streams and of the decision is done against the block's Liberty view, not against the clock pin.

``ring_clk`` runs at 10 MHz at most and has no phase relation to ``clk``. Both resets may assert at any time and are synchronized inside the block. ``rst_n`` must stay low for at least 400 ns and at least four ring periods, so that every ring node sees it.

Clock insertion
---------------

The figures below were measured on the release 1.2 build, made by make signoff from an empty build folder in a clean checkout of commit 73b665d. The insertion delay of a clock is the latest arrival of its sampling edge at any flip-flop or SRAM clock pin of either level, counted from its port with the constraints' 5% late derate: 13,748 sinks for ``clk`` and 728 for ``ring_clk``. The skew is the spread between the earliest and the latest of those arrivals. Both were timed on the netlists of both levels with sign-off's extracted parasitics, each engine copy under its own instance. The specification's limits, 6.0 ns for the insertion delay and 0.7 ns for the skew, hold for both clocks.

.. table:: Insertion delay and skew through both levels in the functional mode (make check-flat-timing on the release 1.2 build)

   ===========  ========  ===================  ==================================  =========
   Corner       Clock     Earliest sink (ns)   Latest sink, insertion delay (ns)   Skew (ns)
   ===========  ========  ===================  ==================================  =========
   ss           clk       5.277                5.808                               0.532
   tt           clk       2.952                3.237                               0.286
   ff           clk       1.951                2.142                               0.191
   ss           ring_clk  2.905                3.027                               0.121
   tt           ring_clk  1.626                1.701                               0.075
   ff           ring_clk  1.085                1.131                               0.046
   ===========  ========  ===================  ==================================  =========

The shift mode gives the same figures at every corner. For ``clk`` the earliest sink is a register of ``u_engine_1`` and the latest an SRAM clock pin of ``u_buffer_bank0`` at every corner. For ``ring_clk`` the engines' 572 ring registers and the top's 156 lie within 0.12 ns of each other at ss.

If you place the engine again, you need its own latency from the ``clk`` pin to its registers. The engine's timing views (``btag_engine_CORNER.lib``) give it as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the ``clk`` pin, for the earliest and the latest register. The table gives the rising arcs, because every register of the engine samples on the rising edge. These are the view's figures without the derate, so apply the constraints' 5% derate before you compare them with the flat figures above.

.. table:: Latency of ``btag_engine`` from its ``clk`` pin (the engine's timing views of the release build, without the derate)

   ===========  ========================  ======================
   Corner       Earliest register (ns)    Latest register (ns)
   ===========  ========================  ======================
   ss           2.169                     2.508
   tt           1.205                     1.366
   ff           0.806                     0.903
   ===========  ========================  ======================

Stream receivers
----------------

Both streams must be idle from the assertion of ``rst_n`` until the 20th rising edge of ``clk`` after its release. The streams carry no event number, so a receiver that sends part of an event in that time breaks the pairing of every later event until the next reset.

The block loses nothing when the two streams meet the input contract of the interface specification, which bounds how late each event's cones may arrive against the track stream and how far the cones and the cone end marks may lead it. A cone receiver with a longer latency than the track receiver must delay the track stream, or the track receiver must delay its stream, until the two are aligned to that bound. Losses outside the contract are marked in the decision word, and pairing is kept.

Register ring
-------------

The tables are SRAM and come up undefined. After power-up, load the resolution and log-probability tables and the ``L_CUT`` thresholds over the ring before the first event, and set ``BEAM_SPOT``. Tables keep their contents over every reset, registers return to their defaults on a core reset. Frames to one node must start at least 16 ring cycles apart, frames to different nodes may follow each other. Read ``STATUS`` after a run: a set bit means that end marks were lost faster than the block could count them, and every decision since then carries ``track_loss``.

Test
----

In shift mode ``scan_mode`` is high, ``scan_en`` is high while the chains shift and low for a capture cycle, and both clocks run at 25 MHz. The shift mode's SDC times ``scan_en`` from the port to every scan flop and clock gate. Chains 0 to 7 are on ``clk``, 1,715 registers each, and chain 8 on ``ring_clk``, 728 registers. ``scan_mode`` bypasses both reset synchronizers of every level, so the tester controls the resets directly.

Tag rule and layout
-------------------

Both levels are laid out from RTL that contains the two-track tag rule of the interface specification (Evaluation and decision), so the top's own layout carries the rule and needs no metal-only change. The scripts and patches of the metal-only change that made this rule on an earlier layout of the top are kept in the repository's ``eco/`` folder, outside the build and CI, and the README names the commit at which they run.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` from the final stage of the release build. It first checks that no final stage is out of date, and stops rather than rebuild one, so the views come from the databases that were signed off. The top's GDS holds the engines' and the SRAMs' layouts, so it is the assembled design. Each Liberty view and each SPEF is made in a session with its corner alone, because with several corners loaded every view takes the slow corner's clock to output. The SPEF files are extracted with the kit's OpenRCX rules and the cut resistances that sign-off uses: the maximum rules at the slow corner, the nominal at the typical and the minimum at the fast. The engine's pin order and port budgets are in the bus plan.

=====================================  ===========  ============================  =====================================================================
File                                   Level        Corner or mode                Made by
=====================================  ===========  ============================  =====================================================================
``btag_top.gds``                       btag_top     all                           ``finish.tcl`` (stage 6_final), engines and SRAMs merged
``btag_engine.gds``                    btag_engine  all                           ``finish.tcl`` (stage 6_final)
``LEVEL.lef``                          both         all                           ``abstract.tcl`` on 6_final, ``write_abstract_lef`` and antenna figures
``LEVEL_ss_100C_1v60.lib``             both         ss, 1.60 V, 100 C             ``abstract.tcl`` on 6_final with its SPEF, ``write_timing_model``
``LEVEL_tt_025C_1v80.lib``             both         tt, 1.80 V, 25 C              the same
``LEVEL_ff_n40C_1v95.lib``             both         ff, 1.95 V, -40 C             the same
``LEVEL_ss_100C_1v60.spef``            both         ss, maximum rules             ``extract.tcl`` on 6_final
``LEVEL_tt_025C_1v80.spef``            both         tt, nominal rules             the same
``LEVEL_ff_n40C_1v95.spef``            both         ff, minimum rules             the same
``LEVEL.v``                            both         all                           ``finish.tcl`` (stage 6_final), without taps and fill
``LEVEL_func.sdc``                     both         func                          ``abstract.tcl``, ``write_sdc`` on 6_final with the tree built
``LEVEL_shift.sdc``                    both         shift                         the same
=====================================  ===========  ============================  =====================================================================

Every SDC stands alone. It is written by the timer from the project's constraints on the final layout, so the port budgets are already resolved against the built tree: each port delay names, as its ``-reference_pin``, the register clock pin nearest the mean clock arrival, and the margins, derates, input drivers and case analysis of the mode are written out. Only the Liberty views are made without the input drivers, because the timing model would count a driver into every arc. Chip integration needs neither the project's scripts nor the sign-off command to read them.

Each abstract LEF carries antenna figures on its signal pins, so that a router and an antenna check above it can judge the nets that end at them. They are written by ``flow/common/antenna_lef.tcl`` from the level's final database and the cell LEFs, and they count the following:

* ``ANTENNAGATEAREA`` on an input pin is the sum of the gate areas of every cell input on the pin's net inside the level, as the cell LEF gives them. An input with nothing on it inside the level gets 0 (``bc_track[61]`` and ``bc_track[62]`` of the engine, which the cone test does not read).
* ``ANTENNADIFFAREA`` on an output pin is the diffusion area of the cell that drives it, with that of any antenna diode on the net. Every engine output is driven by a ``buf_4`` (0.891 um2).
* ``ANTENNAPARTIALMETALAREA`` on a pin, for each routing layer, is the area of the level's own wire on the pin's net on that layer. It counts the whole net, not only the metal joined to the pin below a via, so it is an upper bound.

An input whose net inside the level carries an antenna diode also gets ``ANTENNADIFFAREA``, the diodes' diffusion area (``scan_mode`` and ``ring_clk`` of the engine).

The top's Liberty view counts the engines only through their own views, so a chip-level timing run that needs the paths inside the engines must read both netlists and both SPEF files, one engine copy under each instance path, as the project's flat timing check does.
