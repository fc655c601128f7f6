Acton-BTAG interface
====================

Acton-BTAG takes a track stream and a calorimeter cone stream, pairs them event by event, and returns one 32-bit decision word for every event. This document specifies everything that is visible at the ports of ``btag_top`` and of the cone engine ``btag_engine``, and the registers reached over the register ring. It is written so that a testbench and a reference model can be built from it alone.

All times are counted in rising edges of ``clk`` unless ``ring_clk`` is named. An input is sampled at a rising edge. A registered output that changes at edge *n* is seen by the receiver at edge *n* + 1.

Parameters
----------

========================  =====  ============================================================================================
Name                      Value  Meaning
========================  =====  ============================================================================================
CONES_PER_ENGINE          3      Cone slots in each engine, set once in ``rtl/btag_config.vh``
Chip cone capacity        12     4 x CONES_PER_ENGINE
Cone sets per engine      4      Sets of cone slots, so cones can be loaded up to three events ahead of their tracks
Cone queue depth          8      Entries of each engine's cone queue
Cones per load            3      CONES_PER_ENGINE, the most cones of one event that an engine loads in one edge
Event record queue depth  32     Cone events waiting for their tracks
Track buffer              1,024  Entries of 64 bits
Input latency (P)         21     Edges from a track-port sample to the earliest buffer exit
Decision latency          13     Edges from the exit of an event's last entry to its decision
Broadcast latency         2      Edges from the broadcast register to each engine's input register
========================  =====  ============================================================================================

Ports of btag_top
-----------------

==============  ===  =====  ================================================================
Port            Dir  Width  Function
==============  ===  =====  ================================================================
clk             in   1      Core clock, 80 MHz
rst_n           in   1      Core reset, active low, asynchronous assertion
trk_valid       in   1      Track present on ``trk_data``
trk_last        in   1      End of event (with or without a track)
trk_data        in   48     Track word
cone_valid      in   1      Cone present on ``cone_data``
cone_last       in   1      End of the cone list of an event (with or without a cone)
cone_data       in   32     Cone word
dec_valid       out  1      Decision word present, one cycle per event
dec_data        out  32     Decision word
ring_clk        in   1      Ring clock, 10 MHz at most, asynchronous to ``clk``
ring_rst_n      in   1      Ring reset, active low, asynchronous assertion
ring_in_frame   in   1      Ring frame marker
ring_in_data    in   8      Ring byte
ring_out_frame  out  1      Ring frame marker after the last node
ring_out_data   out  8      Ring byte after the last node, 0 while ``ring_out_frame`` is low
scan_en         in   1      Scan shift enable, 0 in functional mode
scan_mode       in   1      Test mode, 0 in functional mode
scan_in         in   9      Chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
scan_out        out  9      Chain outputs
==============  ===  =====  ================================================================

The block has no backpressure. Every stream input is taken when it is valid, and ``dec_valid`` is never held off.

Track word
~~~~~~~~~~

=====  =======  ====  =====================================================================
Bits   Field    Type  Unit and meaning
=====  =======  ====  =====================================================================
11:0   phi      uint  Azimuth, 2 pi / 4096 per count
23:12  d0       int   Transverse impact parameter, 1 um per count
35:24  eta      int   Pseudorapidity, pi / 2048 per count, so that both angles share a unit
43:36  pt       uint  Transverse momentum bin code
47:44  quality  uint  Track fit quality, higher is better
=====  =======  ====  =====================================================================

Cone word
~~~~~~~~~

=====  =====  ====  =============================================
Bits   Field  Type  Unit and meaning
=====  =====  ====  =============================================
11:0   phi    uint  Cone axis azimuth, 2 pi / 4096 per count
23:12  eta    int   Cone axis pseudorapidity, pi / 2048 per count
31:24  et     uint  Transverse energy code
=====  =====  ====  =============================================

Decision word
~~~~~~~~~~~~~

=====  =============  =====================================================================================================================================================
Bits   Field          Meaning
=====  =============  =====================================================================================================================================================
19:0   tag            Bit *i* is the tag of chip cone *i* of the event, in arrival order. Bits at and above the cone count, and at and above the chip cone capacity, are 0.
24:20  cone_count     Cones received for the event, saturating at 31
29:25  displaced_max  Largest displaced-track count of any cone of the event, saturating at 31
30     cone_overflow  At least one cone of the event was not loaded (over the capacity, queue full, or a replayed cone event)
31     track_loss     At least one track of the event was dropped, the event is a replayed empty event, or pairing has been lost since the last core reset
=====  =============  =====================================================================================================================================================

``dec_data`` keeps the last decision word while ``dec_valid`` is low, and is 0 from a core reset until the first decision.

Events and pairing
------------------

An event on the track stream is the run of cycles up to and including a cycle with ``trk_last`` high. The cycle with ``trk_last`` either carries the event's last track (``trk_valid`` high) or carries no track (``trk_valid`` low), which also ends an event that has no tracks at all. The cone stream is divided into events by ``cone_last`` in the same way. The *k*-th event of the track stream pairs with the *k*-th event of the cone stream, counting from the first event after a core reset.

Cone *i* of an event (counting from 0 in arrival order) goes to engine *i* mod 4, slot *i* div 4. Cones with *i* of 12 or more (the chip cone capacity) are counted in ``cone_count`` and dropped with ``cone_overflow``, whatever their ``et``. Below the capacity, a cone whose ``et`` is below the register ``CONE_CUTS.et_min`` keeps its index but is not loaded, so its tag bit is 0 and it does not set ``cone_overflow``.

Each track-stream cycle with ``trk_valid`` or ``trk_last`` high makes one buffer entry: a track entry, or an end-only entry for a ``trk_last`` cycle with no track. Entries leave the buffer in order, one per cycle at most, into the broadcast register. The edge at which an entry enters the broadcast register is the edge at which it *leaves the buffer*.

Track processing
----------------

For each track the top computes the sine and cosine of ``phi``, the beam-spot-corrected impact parameter, its significance, and the two log-probabilities. All arithmetic below is exact integer arithmetic, ``>>>`` is an arithmetic shift right (floor division by a power of two), and results are bit-exact with the reference model.

Sine and cosine
~~~~~~~~~~~~~~~

A pipelined rotation-mode CORDIC computes ``c`` = round(4096 cos phi) and ``s`` = round(4096 sin phi) to within the error stated below, as signed 14-bit integers. The algorithm is fixed to the bit, because the model and the RTL must agree exactly.

#. Fold the angle into [-pi/2, pi/2). With ``q`` = ``phi[11] xor phi[10]``, the folded angle is ``a`` = ``phi - 2048`` when ``q`` is 1 and ``phi`` otherwise, read as a signed 12-bit number. The result is negated at the end when ``q`` is 1.
#. Start with ``x0 = X_START``, ``y0 = 0`` and ``z0 = a * 2^(Z_BITS - 12)``. ``x`` and ``y`` are signed ``XY_BITS``-bit numbers with ``XY_FRAC`` fraction bits, ``z`` is a signed ``Z_BITS``-bit angle in units of 2 pi / 2^Z_BITS.
#. For each micro-rotation *i* from 0 to ``ROTATIONS - 1``, with ``d`` = +1 when ``z >= 0`` and -1 otherwise: ``x' = x - d (y >>> i)``, ``y' = y + d (x >>> i)``, ``z' = z - d ATAN[i]``.
#. Round ``c = (x + 2^(XY_FRAC - 13)) >>> (XY_FRAC - 12)`` and ``s`` likewise from ``y``, then negate both when ``q`` is 1.

``ATAN[i]`` = round(atan(2^-i) 2^Z_BITS / (2 pi)) and ``X_START`` = round(2^XY_FRAC / K), where K is the product of sqrt(1 + 2^-2i) over the micro-rotations. The reference model's error analysis sets ``ROTATIONS``, ``XY_BITS``, ``XY_FRAC`` and ``Z_BITS``, and the section "CORDIC word lengths" of the specification gives the values and the resulting error. The pipeline does two micro-rotations a stage.

Beam-spot correction
~~~~~~~~~~~~~~~~~~~~

With the beam spot ``(x, y)`` from the register ``BEAM_SPOT`` (signed, 1 um per count)::

    b   = (x * s - y * c) >>> 12
    d0c = d0 + b                       (signed, 14 bits)

Significance
~~~~~~~~~~~~

The inverse resolution ``r`` (unsigned 16 bits, 65536 divided by the resolution in um) is read from the resolution table at address ``{pt[7:3], eta[11:7]}``. The significance, in units of 1/16 of the resolution and signed like ``d0``, is::

    S = clamp((d0c * r) >>> 12, -2047, 2047)

Log-probabilities
~~~~~~~~~~~~~~~~~

The log-probability table is read at address ``min(|S| >>> 2, 255)``. Its word holds ``lp_pos`` in bits 11:0 and ``lp_neg`` in bits 27:16, the negative logarithms of the probabilities for a positive and for a negative lifetime sign, as unsigned 12-bit numbers. Bits 15:12 and 31:28 are not used.

A track whose ``quality`` is below ``TRACK_CUTS.quality_min`` still makes an entry, but the entry is marked unused and enters no cone.

Buffer entry and broadcast word
-------------------------------

The buffer entry is also the engine's ``bc_track`` word.

=====  ======  ===========================================================================
Bits   Field   Meaning
=====  ======  ===========================================================================
11:0   phi     Track azimuth
23:12  eta     Track pseudorapidity
35:24  sig     Significance ``S``
47:36  lp_pos  Log-probability for a positive lifetime sign
59:48  lp_neg  Log-probability for a negative lifetime sign
60     last    Last entry of its event
61     empty   End-only entry, carries no track (fields 59:0 are 0)
62     loss    On the last entry only: the event lost tracks, or is a replayed empty event
63     used    Track passed the quality cut (0 on an end-only entry)
=====  ======  ===========================================================================

Cone engines
------------

Each engine holds four cone sets of CONES_PER_ENGINE slots. A slot holds a cone axis and a valid bit. Event *k* uses set *k* mod 4 in every engine. The engine's active-set pointer is 0 after a core reset and advances when an entry marked ``last`` passes its cone test. When that happens, the valid bits of the retired set are cleared, except for a slot that a load writes in the same cycle.

For every used track entry and every valid slot of the active set, with ``dphi`` = ``track.phi - cone.phi`` read as a signed 12-bit number and ``deta`` = ``track.eta - cone.eta`` (13 bits)::

    in_cone = |dphi| <= 511 and |deta| <= 511 and dphi^2 + deta^2 <= CONE_RADIUS2
    t       = sig when dphi >= 0, else -sig          (lifetime-signed significance)
    lp      = lp_pos when t >= 0, else lp_neg

Every slot keeps a list of the 16 largest values of ``t`` among the event's tracks in its cone, each with its ``lp``. A track enters a list that holds fewer than 16 entries. In a full list it replaces the smallest entry when its ``t`` is larger, and is discarded otherwise, so a tie with the smallest entry leaves the list unchanged. Of several equal smallest entries, the one that entered last is replaced, which matters only when a ``LOGPROB`` write falls inside the event. Both lifetime signs enter the list. At the end of the event each slot reports:

* ``N``, the number of entries in its list (0 to 16), and ``L``, the sum of their ``lp`` (16 bits, which cannot overflow).
* ``D``, the number of the event's tracks in its cone with ``t >= DISPLACED_MIN`` (saturating at 31).

An invalid slot reports ``N = 0``, ``L = 0`` and ``D = 0``. Then the lists are cleared.

Evaluation and decision
-----------------------

Cone *i* of the event, in engine *e* = *i* mod 4 and slot *j* = *i* div 4, is tagged when ``N >= 2`` and ``L >= L_CUT[N - 1]``. A cone with ``N`` of 0 or 1 is never tagged, because a single track's jet probability is that track's own probability, and one mismeasured track could then tag a light-quark jet. ``L_CUT[0]`` is written and read as every other entry, but no tag depends on it. ``displaced_max`` is the largest ``D`` over all slots of all engines. The jet probability of a cone falls monotonically with ``L`` for each ``N``, so ``L_CUT[N - 1]`` is the summed log-probability at which the probability reaches the cut.

The decision word of an event is on ``dec_data`` with ``dec_valid`` high at edge ``E + 13``, where ``E`` is the edge at which the event's last entry left the buffer. Decisions come in event order, one for every event, including empty and replayed events. The latency does not depend on the data.

Schedule
--------

The schedule below fixes the edge at which every entry leaves the buffer, given the two input streams. The testbench measures latency and throughput against it.

Track side
~~~~~~~~~~

An entry sampled at the track port at edge *n* reaches the buffer writer at edge *n* + 16. At that edge the writer takes one of these actions, with ``O`` the number of entries written earlier and not yet left (the occupancy before the edge) and ``M`` the count of missed end marks:

#. When ``M > 0`` and ``O < 1024``, it writes a replayed end-only entry with ``loss`` set and decrements ``M``. The incoming entry is then handled as in step 3. Step 1 is taken at every edge, whether or not an entry arrives.
#. Otherwise, a track entry is written when ``M = 0`` and ``O <= 1022``, and an end entry when ``M = 0`` and ``O <= 1023``.
#. An incoming track that is not written is dropped, and its event is marked with track loss. An incoming end mark that is not written increments ``M``. A track that carries its event's end mark and finds ``O = 1023`` is dropped, and its end mark is written as an end-only entry with ``loss`` set.

``M`` is 10 bits. When it would pass 1023, the status bit ``STATUS.track_pairing_lost`` is set and stays set until a core reset, and every decision presented after the edge at which the bit is set has ``track_loss`` set.

An entry written at edge *w* can leave at edge *w* + 5 at the earliest, which is *n* + 21 for an entry that was not delayed (the input latency P).

Cone side
~~~~~~~~~

A cone sampled at edge *m* is written into its engine's cone queue at edge *m* + 1, except in the following cases. A cone below ``CONE_CUTS.et_min``, judged at edge *m* + 1, is not written into the queue. Any other cone that finds the queue holding 8 entries before that edge is dropped with ``cone_overflow``. Cones past the chip cone capacity (Events and pairing) and cones that arrive while cone end marks are missed (step 3 below) are dropped with ``cone_overflow``, whatever their ``et``.

Let *k* be the event of the cone at the head of an engine's queue. At edge *u* the engine's queue loads every cone of event *k* that was written into it at an edge before *u* (so a cone sampled at *m* loads no earlier than *m* + 2), provided that the set of event *k* is free at *u*. It is free always for *k* < 4, and otherwise once the last entry of event *k* - 4 has left the buffer at an edge no later than *u*. These cones are all loaded at *u*, each into its own slot of set *k* mod 4, and the cones of the next event load at a later edge. A load at edge *u* is seen by every entry that leaves the buffer at edge *u* + 1 or later.

A ``cone_last`` sampled at edge *m* closes the cone event. Its record (the cone count and the overflow flag) enters the event record queue at edge *m* + 1, and leaves it when the event's first entry leaves the buffer. The cone side handles a full record queue as the track side handles a full buffer. With ``Mc`` the count of missed cone end marks, at edge *m* + 1:

#. When ``Mc > 0`` and the queue holds fewer than 32 records before the edge, an empty cone event with ``cone_overflow`` is inserted and ``Mc`` is decremented.
#. An incoming ``cone_last`` is recorded when ``Mc = 0`` after step 1 and the queue holds fewer than 32 records before the edge, counting a record inserted in step 1, and otherwise increments ``Mc``.
#. An incoming cone is dropped, and its event marked with ``cone_overflow``, while ``Mc > 0`` after steps 1 and 2. Such a cone still counts in ``cone_count`` and keeps its index.

Step 1 is taken at every edge, whether or not a ``cone_last`` arrives. The steps take effect in this order within one edge, so an inserted record and an incoming ``cone_last`` can both enter the queue at the same edge, the inserted one first. The set of an inserted event is ready two edges after its record enters, as for a recorded one.

``Mc`` is 10 bits. A count that would pass 1023 sets ``STATUS.cone_pairing_lost``, which has the same effect as the track side's bit. Inserted events take event numbers, and so cone sets, like any other. Cones of an event whose end mark was missed that were already queued are loaded into that set as usual, so they add to ``displaced_max`` of the paired decision while its tag bits stay 0 (its cone count is 0).

The cone set of event *k* is ready at edge ``R_k``, the latest of ``m_last + 3`` for its ``cone_last`` and ``u + 1`` for each of its loads.

Exit order
~~~~~~~~~~

Entry *e* leaves the buffer at the edge ``max(X_{e-1} + 1, w_e + 5, R_k)``, where ``X_{e-1}`` is the previous entry's exit, ``w_e`` its write edge, and ``R_k`` applies only to the first entry of event *k*. The sequencer therefore stops only at an event boundary.

Input contract
~~~~~~~~~~~~~~

The block loses nothing and never waits for cones when the two streams meet four conditions, all of which a receiver can check from the ports alone.

#. Every cone and the ``cone_last`` of event *k* are sampled no later than edge ``F_k + 17``, where ``F_k`` is the edge at which the first cycle of event *k* with ``trk_valid`` or ``trk_last`` high is sampled.
#. No event has more than 12 cones.
#. No cone finds its engine's cone queue full, with the queues followed by the rules of the cone side above and every entry leaving the buffer at its earliest edge (*n* + 21).
#. No ``cone_last`` finds the event record queue holding 32 records, with the queue followed by the rules of the cone side above and every entry leaving the buffer at its earliest edge (*n* + 21).

Under the first condition the set of every event is ready by ``F_k + 21``, the earliest exit of its first entry, at every CONES_PER_ENGINE, because each engine loads all of an event's queued cones in one edge (specification, Cone storage). No entry ever waits in the buffer, so the earliest exits of the third and fourth conditions are the real ones. The third condition limits how far the cones may lead their tracks, per engine. For example, when each event has one track and one cone, so that every cone goes to engine 0, a cone may be sampled at most 8 edges before the edge at which its set is free. The fourth condition limits how far the end marks may lead. An event without cones has no earliest edge for its ``cone_last``, so only the record queue bounds it. For example, 60 one-track events back to back, whose cone events have no cones and end in the cycle of the event's track, hold 20 records at once, and 24 ``cone_last`` marks without cones at edges *n* to *n* + 23, followed by one-track events at *n* + 40 + 3\ *j* (*j* = 0 to 23), hold 24. Both are inside the contract.

A cone stream that trails its tracks by more than the first condition allows makes the sequencer wait. Because the track stream can carry one entry every cycle, the resulting backlog drains only in cycles with neither ``trk_valid`` nor ``trk_last``, and while it lasts, cones that arrive on time wait longer in the queues and can overflow them. Such losses are always marked, and pairing is kept.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

Under the input contract one entry leaves the buffer every cycle in which one was written P cycles earlier, whatever the mix of event lengths. The throughput figure ``tracks_per_cycle`` is the number of buffer entries of the events decided in a window divided by the window's length in cycles, so 1.0 means no idle cycle. An end-only entry counts as one.

Ring
----

The ring is an 8-bit framed register ring at ``ring_clk``. It enters the top's ring node, passes the engines in the order 0 to 3 and leaves at ``ring_out``. The nodes are addressed by position: the top's node is hop 0, engine *e* is hop *e* + 1.

Frames
~~~~~~

A frame is exactly eight consecutive bytes with ``ring_in_frame`` high. A ninth consecutive high byte starts the next frame, so frames may follow each other back to back. Every node forwards every byte, changed as described below: a byte that a node samples at edge *n* is on its output from edge *n* + 8, so the next node samples it at edge *n* + 9. With five nodes, a byte sampled at ``ring_in`` at edge *n* is on ``ring_out`` from edge *n* + 44.

======  ===============================================================================================================================================================================================
Byte    Content
======  ===============================================================================================================================================================================================
0       Hop count. A node executes the frame when it receives 0. Every node forwards byte 0 decremented by one, modulo 256.
1       Bits 1:0 command (0 no operation, 1 write, 2 read, 3 no operation). Bits 7:6 status, which the executing node writes (01 done, 10 core in reset, 11 busy) and other nodes forward unchanged. Bits 5:0 pass every node unchanged.
2, 3    Register address, bits 15:8 then 7:0
4 to 7  Data, bits 31:24 first. The executing node of a successful read replaces them with the read data.
======  ===============================================================================================================================================================================================

Access
~~~~~~

A node crosses into its core domain by a four-phase request and acknowledge, with two-stage synchronizers in both directions. The node takes or refuses an access when byte 2 arrives. It writes status 10 when its core domain is in reset at that point, or when byte 7 of a write arrives or byte 1 of a read leaves, and status 11 when its previous handshake has not finished (request and acknowledge both low again) when byte 2 arrives, or when a read's data is not back when byte 1 leaves. Status 10 takes precedence over 11. A taken read raises its request after byte 3 arrives and a taken write after byte 7. With ``ring_clk`` at 10 MHz and ``clk`` at 80 MHz a handshake finishes within 8 ring cycles of its request, so frames to one node must start at least 16 ring cycles apart, and frames to different nodes may follow each other. A frame that starts less than 16 ring cycles after the previous frame to the same node may answer 01 or 11, depending on the phase of the two clocks. A frame with no operation at hop 0 answers 01, or 10 while its core domain is in reset. A write that answered 01 is posted: a core reset that asserts before the core side takes it drops it. One write commits a whole register or table entry in one core cycle.

A node answers 10 from the third ring edge after ``rst_n`` falls. A read that answers 01 before then returns the value from before the reset. After a core reset, a frame whose byte 2 arrives at the third ring edge after ``rst_n`` rises or later is taken.

A table write while the pipeline reads the same entry gives an undefined lookup for that one track. A write of ``L_CUT`` reaches the four evaluation slices in the same core cycle.

Registers
~~~~~~~~~

Addresses count 32-bit words. Unlisted addresses read as 0 and ignore writes, with status 01. Fields read back as written, and bits outside the listed fields read as 0. Registers take their defaults on a core reset. Tables are SRAM: they keep their contents across every reset and are undefined after power-up, so they must be loaded before use.

Top node (hop 0):

===============  ==========  =======  =======================================================================
Address          Name        Default  Fields
===============  ==========  =======  =======================================================================
0x0000           STATUS      0        Read only. Bit 0 track_pairing_lost, bit 1 cone_pairing_lost
0x0001           BEAM_SPOT   0        Bits 11:0 x, bits 27:16 y, signed, 1 um per count
0x0002           TRACK_CUTS  0        Bits 3:0 quality_min
0x0003           CONE_CUTS   0        Bits 7:0 et_min
0x0010 - 0x001F  L_CUT       0xFFFF   Bits 15:0, threshold on ``L`` for ``N`` = address - 0x000F; 0x0010 tags nothing
0x1000 - 0x13FF  RESOLUTION  SRAM     Bits 15:0 inverse resolution ``r``, at address ``{pt[7:3], eta[11:7]}``
0x2000 - 0x20FF  LOGPROB     SRAM     Bits 11:0 ``lp_pos``, bits 27:16 ``lp_neg``
===============  ==========  =======  =======================================================================

Engine nodes (hops 1 to 4):

=======  =============  =======  ===========================================================
Address  Name           Default  Fields
=======  =============  =======  ===========================================================
0x0000   CONE_RADIUS2   68121    Bits 18:0, squared cone radius (261 counts, 0.4 rad)
0x0001   DISPLACED_MIN  48       Bits 11:0, signed threshold on ``t`` (3.0 in units of 1/16)
=======  =============  =======  ===========================================================

Resets
------

Both resets assert asynchronously and are released through a synchronizer in each level. ``scan_mode`` bypasses the synchronizers.

====================  =====================================  =================================================================================================================================================================================================================================================================================
Reset                 Minimum length                         What it does
====================  =====================================  =================================================================================================================================================================================================================================================================================
``rst_n`` alone       400 ns and at least four ring periods  Clears every core-domain register of both levels: pipelines, buffer pointers, queues, counters, cone sets, lists, configuration registers to their defaults, status bits. The decision stream restarts with event 0. The ring nodes see their core in reset and answer status 10.
``ring_rst_n`` alone  400 ns (4 ring periods)                Clears every node's frame state, its forwarding line's frame bits and its request flag. Held address, data and command are kept. The core domain is not touched, and a core side that was acknowledging drops its acknowledge when it sees the request low.
both                  400 ns and at least four ring periods  Both of the above
====================  =====================================  =================================================================================================================================================================================================================================================================================

After ``rst_n`` rises, inputs sampled at the first 17 edges are ignored and inputs from the 20th edge on are taken. The link receivers must hold both streams idle from the assertion of ``rst_n`` to the 20th edge, because the streams carry no event number and pairing cannot be recovered in mid-event. The core side of each ring node accepts a request only after it has seen the request low since its own reset ended, so a request that was pending across a core reset is not executed twice. Every ring node ignores ring input during the first four ``ring_clk`` edges after its own ring reset synchronizer releases, which is the second or third edge after ``ring_rst_n`` rises, so a frame must begin at the eighth ``ring_clk`` edge after ``ring_rst_n`` rises or later. SRAM port 0 is driven only by registers that are not reset asynchronously, and both resolution SRAMs share one select register, so a reset that asserts during a table write leaves the entry either written or unchanged.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1, and ``clk`` and ``ring_clk`` run at 25 MHz. Chains 0 to 7 hold core-domain registers and chain 8 ring-domain registers, and no chain crosses between clocks. Chain 2e and 2e + 1 pass through engine *e*'s chains 0 and 1, and chain 8 passes through every engine's chain 2, from engine 0 to engine 3. Where a chain enters an engine, a lockup latch at the top (``scan_lockup_*``, open while its clock is low) holds each bit for the high phase of the clock, so it adds no shift cycle. A chain of *n* registers returns its first bit on ``scan_out`` after *n* rising edges. The clock gates are transparent while ``scan_en`` is 1.

Ports of btag_engine
--------------------

==================  =======  =====================  ======================================================================================================
Port                Dir      Width                  Function
==================  =======  =====================  ======================================================================================================
clk, rst_n          in       1, 1                   As at the top
ring_clk            in       1                      As at the top
ring_rst_n          in       1                      As at the top
bc_valid            in       1                      Broadcast entry present
bc_track            in       64                     Buffer entry, format above
load_valid          in       1                      Cone load present
load_slots          in       CONES_PER_ENGINE       Bit *j* set when the load writes slot *j*
load_set            in       2                      Target set
load_cone           in       24 x CONES_PER_ENGINE  Slot *j*'s cone in bits 24j+23:24j, with phi in its bits 11:0 and eta in its bits 23:12
res_valid           out      1                      Results of one event present
res_data            out      68                     Slot *j*: ``L`` in bits 21j+15:21j, ``N`` in bits 21j+20:21j+16; ``max D`` of the engine in bits 67:63
ring_in_frame       in       1                      Ring input from the previous node
ring_in_data        in       8                      Ring input from the previous node
ring_out_frame      out      1                      Ring output to the next node
ring_out_data       out      8                      Ring output to the next node, 0 while the frame bit is low
scan_en, scan_mode  in       1, 1                   As at the top
scan_in, scan_out   in, out  3, 3                   Chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``
==================  =======  =====================  ======================================================================================================

Engine timing: an entry on ``bc_valid``/``bc_track`` at edge *t* (its engine input register) is in the cone test at edges *t* + 1 to *t* + 3 and in the lists at edge *t* + 4. For an entry marked ``last``, ``res_valid`` and ``res_data`` are presented at edge *t* + 4 for exactly one cycle. A load presented at edge *t* writes every slot that ``load_slots`` names at edge *t* + 1 and is seen by an entry presented at edge *t* + 1 or later. The valid bits of the set retired by a last entry presented at edge *t* are cleared at edge *t* + 1, the same edge at which a load presented with that entry is written, and the load wins for the slots that it writes. ``res_data`` keeps its value while ``res_valid`` is low.
