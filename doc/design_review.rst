Design review
=============

The plan was reviewed against the requirements before any design work, by readers who had no part in it and were given only the requirements and the plan. Each finding gives a failing case that was worked through the plan step by step. A second review of the plan followed, with cases that were found by reading alone. Faults found later in the design itself are kept in the same form. This table keeps every finding with its severity, the fix or the reason for none, and the bench run, check or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``) and described in the testbench's README.

First review
------------

.. csv-table::
   :header: "ID", "Severity", "Failing case", "Fix", "Covered by"
   :widths: 5, 8, 30, 37, 20

   "R1", "serious", "Results returned one cone a cycle spaced events CONES_PER_ENGINE cycles apart, so back-to-back 2-track events lost tracks.", "Each engine returns every slot's sum and count in one word an event, straight down into a slice under it, and each slice has its own threshold table.", "``test=workload`` (``tracks_per_cycle`` 1.0, every exit cycle checked)"
   "R2", "serious", "Loads waited two events and shared one bus, so a 3-track event before a 12-cone event idled the broadcast, and a leading cone stream overflowed the queue.", "Four cone sets an engine, one load bus and one cone queue an engine, and an input contract that bounds the lead by the queues.", "``test=cones_lead``, reference model check ``short_events_with_sixteen_cones``"
   "R3", "serious", "A full buffer gave an end mark no entry, so events merged and every later event was mispaired.", "End marks always get an entry, tracks are dropped first, and missed marks are counted and replayed as empty events marked with track loss, on both streams.", "``test=overflow``, ``test=backlog``, ``test=pairing_lost``"
   "R4", "serious", "The first event was tested against an unloaded set, and loads overwrote a set still in use.", "Every load names its set, the active-set pointer starts at 0 and advances with each last mark, a set is reloaded only after its last entry has left, and each slot has a valid bit.", "``test=first_event``, ``test=core_reset``"
   "R5", "serious", "A cone with no tracks had P = 0 and was always tagged, and N took 17 values against a 16-entry table.", "N = 0 is never tagged, and the table is indexed by N - 1.", "``test=first_event``"
   "R6", "serious", "A core reset in mid-event left the two streams one event apart for good.", "The receivers hold both streams idle until the 20th edge after the release, and the block ignores them until then.", "``test=core_reset``, ``test=both_resets``"
   "R7", "serious", "Ring and core resets during a handshake wrote 0 to address 0 or repeated a write.", "Held address, data and command survive a ring reset, the core side arms only after it has seen the request low, a node whose core is in reset answers status 10, and the core reset lasts four ring periods.", "``test=handshake_core``, ``test=handshake_ring``, the ring node's unit sweep"
   "R8", "serious", "A 0.3 + 0.3 ns skew split left out the derate on unshared clock path, so boundary paths missed hold.", "Insertion target 5.3 ns, planned skew under 0.5 ns, one branch buffer an engine for the engine and its boundary registers, and about 500 hold delay cells budgeted in the spine.", "Flat timing of the release build (``make check-flat-timing``): hold +0.359 ns at ss and +0.051 ns at ff in both modes, insertion 5.686 ns and skew 0.486 ns at ss. On the boundary buses the bus plan run reads at least 0.462 ns of hold slack at ss and 0.085 ns at ff, and the hold side of every port budget holds at both corners (``make check-bus-plan``)."
   "R9", "minor", "The engine's units added to 15,800 cells, not 17,000.", "The list is completed, and CONES_PER_ENGINE is set from the first synthesis.", "Synthesis cell counts in the run records"
   "R10", "minor", "Taps were left out of the engine's 50%, and sign-off counts the engines as macros at the top.", "The engine is sized with taps, and the project's floorplan check measures the top over its own area.", "Floorplan check in CI"
   "R11", "minor", "The SRAMs had no keep-outs, and their port-0 pins faced a 40 um strip.", "10 um keep-outs and a 60 um port-0 strip.", "Floorplan check in CI"
   "R12", "minor", "About 234 long wires crossed the spine.", "Results go straight down into the slices, and the bus plan assigns layers.", "Global route of the release build (stage 5_1_grt): no overflow on any layer, the spine included, with met1 to met5 at 22.5%, 14.6%, 17.3%, 4.8% and 12.1% of their resources."
   "R13", "minor", "SRAM clocks branched from the spine added up to 2 mm of trunk.", "They branch from the root in the input band.", "Flat timing of the release build: the 28 SRAM clock pins arrive at 5.411 to 5.686 ns at ss, 3.028 to 3.169 ns at tt and 2.005 to 2.105 ns at ff, within the window of all clk sinks (5.200 to 5.686 ns at ss)."
   "R14", "minor", "Byte-wise ring writes left half-updated entries in use.", "One ring write commits a whole entry, and the beam-spot pair, in one core cycle.", "``test=config_write``"
   "R15", "minor", "The top's node took ring input while engine 0's node could still be in reset.", "Every node ignores ring input for four ring edges after its own release.", "``test=ring_reset``, ``test=handshake_ring``"
   "R16", "minor", "A reset during a table write could corrupt an entry through its reset address registers.", "Only registers that are not reset asynchronously drive SRAM port 0.", "``test=handshake_core``"

Second review
-------------

.. csv-table::
   :header: "ID", "Severity", "Failing case", "Outcome", "Covered by"
   :widths: 5, 8, 30, 37, 20

   "S1", "serious", "A long event whose cones follow its last track leaves a backlog that never drains, and the on-time cones of the short events after it overflow the queue.", "Fixed in the specification. Storage cannot be sized for a backlog, because the need grows with the ratio of event lengths. The input contract now bounds cone arrival against the track stream at the ports, and outside it every loss is marked and pairing is kept.", "``test=backlog``"
   "S2", "serious", "Three one-track events, then an event that reuses the first set with two or more cones an engine, leave an idle cycle each time.", "Fixed. Each engine loads all of an event's queued cones in one edge, into a set that is free for loads in the cycle the old set's last entry leaves, so under the input contract no entry waits for its set at any CONES_PER_ENGINE from 3 to 5. Four sets an engine let cones be loaded ahead of their tracks, as early as their queue has room.", "The load-burst segments of ``test=cones_lead``, and ``make check-cone-sizes``, which runs them at CONES_PER_ENGINE 3, 4 and 5"
   "S3", "serious", "An asynchronously reset chip select could leave the two bytes of a resolution entry inconsistent.", "Fixed. Port-0 registers are not reset asynchronously, both resolution SRAMs share one select register, and new accesses are blocked by a reset that is synchronized on assertion too.", "``test=handshake_core``, the ring node's unit sweep"
   "S4", "serious", "A saturated end-mark counter left the streams mispaired with no flag.", "Fixed. 10-bit counters on both streams, and a sticky pairing-lost status that marks every later decision with track loss until a core reset.", "``test=pairing_lost``"
   "S5", "serious", "The decision output, clocked at the full insertion delay, has too little time to its pin.", "Not a fault under this specification. Port budgets count from the mean clock arrival at the port registers, so the insertion is common to launch and budget, and the output register has 6.5 ns to its pin.", "Release build: the flat check reads +5.08 ns of setup (ss) and +0.263 ns of hold (ff) to ``dec_*`` in the functional mode, and sign-off's clocks check, which holds every port register within 3% of the period of the mean arrival, passes (16 of 16 items)."

Later findings
--------------

.. csv-table::
   :header: "ID", "Severity", "Failing case", "Outcome", "Covered by"
   :widths: 5, 8, 30, 37, 20

   "L1", "serious", "The event record queue of 16 records overflowed inside the input contract. Back-to-back one-track events whose cone events end with their first track hold 20 records, and the end marks of events without cones have no earliest edge.", "Fixed. The record queue holds 32 records, event numbers are 6 bits wide, and the input contract has a fourth condition, that no ``cone_last`` finds the record queue full when every entry leaves at its earliest edge.", "The record-lead segments of ``test=cones_lead``, also at CONES_PER_ENGINE 3, 4 and 5 in ``make check-cone-sizes``"
