Penang-BPE interface specification
==================================

Penang-BPE turns pixel hits of a quartz-plate Cherenkov detector into track times.
Hits and track records enter on the west edge, each hit is expanded into 16 edge-reflection hypotheses, the lanes (eight, or six in the derivative) turn the hypotheses into candidate track times and count them in per-track histograms, and the peak finder returns one result per track on the east edge.
The readout block's 128-bit bus crosses the block from north to south through two register stages.
Everything that can be seen at the ports and in the registers is given here, fully enough to build a reference model and a testbench from.

The sizing parameter ``LANES`` is 8.
The values for 6 and 7 lanes are given where they differ.
The six-lane derivative's release 1.0 has the ring of release 1.2, and its release 1.1 that of release 1.4, so a statement made from release 1.3 or 1.4 on holds for the derivative from its release 1.1.

Clocks and ports
----------------

Two clocks drive the block.
``clk`` (120.24 MHz, 8.316 ns) drives everything except the ring interface.
``ring_clk`` (10 MHz) is asynchronous to ``clk`` and drives the ring interface.
In the scan shift mode both clocks run at 40 ns.
Every input is sampled and every output changes on the rising edge of its clock.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - async
     - west
     - core reset, active low, asynchronous assertion
   * - ``hit_data[47:0]``, ``hit_valid``
     - in
     - ``clk``
     - west
     - hit word and its valid
   * - ``hit_ready``
     - out
     - ``clk``
     - west
     - hit link ready
   * - ``trk_data[63:0]``, ``trk_valid``
     - in
     - ``clk``
     - west
     - track record and its valid
   * - ``trk_ready``
     - out
     - ``clk``
     - west
     - track link ready
   * - ``res_data[63:0]``, ``res_valid``
     - out
     - ``clk``
     - east
     - result word and its valid
   * - ``res_ready``
     - in
     - ``clk``
     - east
     - result link ready
   * - ``pt_in_data[127:0]``, ``pt_in_valid``
     - in
     - ``clk``
     - north
     - readout bus into the block
   * - ``pt_out_data[127:0]``, ``pt_out_valid``
     - out
     - ``clk``
     - south
     - readout bus out of the block, two cycles later
   * - ``ring_clk``
     - in
     -
     - west
     - ring clock
   * - ``ring_rst_n``
     - in
     - async
     - west
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - west
     - ring bytes from the previous chip
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - west
     - ring bytes to the next chip
   * - ``mbist_en``
     - in
     - ``clk``
     - west
     - memory BIST request, a level
   * - ``mbist_done``, ``mbist_fail``
     - out
     - ``clk``
     - west
     - BIST finished, and a miscompare was seen
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - west
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in[7:0]``
     - in
     - see below
     - west
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - see below
     - south
     - scan chain outputs

The links ``hit``, ``trk`` and ``res`` use valid and ready.
A word is transferred at a rising edge of ``clk`` at which both valid and ready are high.
A sender must not drop valid or change the word until it is transferred.
``hit_ready``, ``trk_ready``, ``res_valid`` and ``res_data`` are driven from registers.
``pt_in_valid`` has no ready, and every word that it marks is carried.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers, and every minimum delay is 0 ns.
Drivers are taken as ``sg13g2_buf_4`` and loads as 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Budget outside the block
   * - ``hit_data``, ``hit_valid``, ``trk_data``, ``trk_valid``, ``mbist_en``
     - func, mbist
     - input delay 3.3 ns
   * - ``hit_ready``, ``trk_ready``
     - func, mbist
     - output delay 3.3 ns
   * - ``res_data``, ``res_valid``, ``mbist_done``, ``mbist_fail``
     - func, mbist
     - output delay 3.0 ns
   * - ``res_ready``
     - func, mbist
     - input delay 3.0 ns
   * - ``pt_in_data``, ``pt_in_valid``
     - func, mbist
     - input delay 4.2 ns
   * - ``pt_out_data``, ``pt_out_valid``
     - func, mbist
     - output delay 4.2 ns
   * - ``ring_in_data``, ``ring_in_valid``
     - func, mbist
     - input delay 40 ns (40% of the ring period)
   * - ``ring_out_data``, ``ring_out_valid``
     - func, mbist
     - output delay 40 ns
   * - ``scan_in``, ``scan_en``
     - shift
     - input delay 16 ns (40% of the 40 ns shift period)
   * - ``scan_out``
     - shift
     - output delay 16 ns

``scan_en`` and ``test_mode`` are held at 0 in func and mbist, and ``test_mode`` at 1 in shift.
``scan_in[7]`` and ``scan_out[7]`` belong to ``ring_clk``, the other scan ports to ``clk``.

Words
-----

.. list-table:: Hit word ``hit_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``time``
     - TDC time in counts
   * - 23:16
     - ``row``
     - pixel row
   * - 28:24
     - ``column``
     - pixel column
   * - 30:29
     - ``tag``
     - track slot of the track that the hit belongs to
   * - 31
     - ``gen``
     - generation of that track
   * - 32
     - ``last``
     - the last word of the track, which closes it
   * - 33
     - ``empty``
     - a word with no hit: no hypotheses and not counted
   * - 47:34
     -
     - ignored

A word with ``last`` and ``empty`` both set is a close-only word.
It closes a track that has no more hits, and a track without any hits, without adding to its histogram or its hit count.
A word with ``empty`` set and ``last`` clear has no effect.

.. list-table:: Track record ``trk_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``window_start``
     - TDC time of the start of bin 0
   * - 19:16
     - ``bin_shift``
     - bin width is 2\ :sup:`bin_shift` counts
   * - 35:20
     - ``entry_y``
     - entry point of the track in row units of 1/256
   * - 51:36
     - ``depth_scale``
     - depth per row unit, 0.16 fixed point
   * - 54:52
     - ``dir_bin``
     - direction bin
   * - 56:55
     - ``tag``
     - track slot
   * - 57
     - ``gen``
     - generation
   * - 63:58
     -
     - ignored

A sender toggles ``gen`` each time it reuses a tag, and gives every hit of the track the record's ``gen``.

.. list-table:: Result word ``res_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``track_time``
     - centroid of the peak as a TDC time
   * - 36:16
     - ``peak_height``
     - three-bin sum at the peak
   * - 52:37
     - ``hit_count``
     - hits counted into the track, saturating at 65535
   * - 58:53
     - ``peak_bin``
     - bin of the peak
   * - 60:59
     - ``tag``
     - track slot
   * - 61
     - ``gen``
     - generation
   * - 63:62
     -
     - 0

Computation
-----------

All arithmetic is on integers.
``>>`` is a shift towards minus infinity and ``/`` a division rounded towards zero.

Geometry, once for each hit with a non-empty word:

| ``dy = (row * 256 + 128) - entry_y``
| ``depth = (min(|dy|, 65535) * depth_scale) >> 16`` (16 bits)
| ``rel = time - window_start`` (from -65535 to 65535)

Each hit has 16 hypotheses ``h`` from 0 to 15.
Lane ``l`` takes hypothesis ``h = l + s * LANES`` in slot ``s``, for ``s`` from 0 to ``ceil(16 / LANES) - 1``, and idles where ``h`` exceeds 15.
The lane reads its table word at index ``{dir_bin, column, s}`` (3, 5 and 1 bits at 8 lanes).
At 6 and 7 lanes the index is ``{dir_bin[1:0], column, s[1:0]}``, so only four direction bins can be used.

.. list-table:: Table word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``factor``
     - path factor times propagation time per unit depth, 8.8 fixed point
   * - 23:16
     - ``angle_lo``
     - lowest ``depth >> 8`` inside the Cherenkov-angle window
   * - 31:24
     - ``angle_hi``
     - highest ``depth >> 8`` inside the window

The path factor and the propagation time per unit depth of a hypothesis are loaded as their product, so the lane needs one multiply.

For each hypothesis:

| ``product = depth * factor`` (32 bits)
| ``prop = product >> 8``
| ``cand = rel - prop``
| ``bin = cand >> bin_shift``

The hypothesis counts when ``product < 2**24``, ``cand >= 0``, ``bin < 64`` and ``angle_lo <= depth >> 8 <= angle_hi``.
It then adds one to bin ``bin`` of the track's window in the lane's histogram, saturating at 65535.
Every lane's histogram holds four windows of 64 bins, one window for each tag, at addresses ``{tag, bin}``.

When a track closes, its window is drained.
``S[b]`` is the sum over all lanes of bin ``b`` of the window, for ``b`` from 0 to 63, and ``S[-1] = S[64] = 0``.

| ``T[b] = S[b-1] + S[b] + S[b+1]``
| ``peak_bin`` is the lowest ``b`` at which ``T[b]`` is largest.
| ``peak_height = T[peak_bin]``
| ``frac = ((S[peak_bin+1] - S[peak_bin-1]) * 256) / peak_height``, or 0 where ``peak_height`` is 0
| ``track_time = (window_start + (((peak_bin * 256 + frac + 128) << bin_shift) >> 8)) mod 65536``

``hit_count`` counts the track's non-empty hits that were not discarded.
A track without hits gives ``peak_bin`` 0, ``peak_height`` 0 and ``track_time = (window_start + ((128 << bin_shift) >> 8)) mod 65536``.
The drain leaves every bin of the window at zero.

Track slots and the hit link
----------------------------

The block holds four track slots, one for each tag.
A slot is free, open or closing.

- A track record is accepted into a one-entry register.
  ``trk_ready`` is low in the cycle after every record transfer and while that register is full.
  The record enters the slot named by its tag once that slot is free, and opens it with the record's fields, its ``gen`` and a hit count of 0.
  A record for a free slot opens it at the edge of its transfer, so a hit transferred at the next edge finds it open.
- A hit is looked up in the cycle in which it is transferred.
  A hit whose slot is not open, or whose ``gen`` differs from the open track's, is accepted, discarded and counted in the discard counter (saturating at 65535).
  Every discarded word counts, empty and close-only words too, and a discarded word never closes a track.
- A hit for an open track of the same ``gen`` is counted (unless ``empty``), its hypotheses are dispatched, and if ``last`` is set the slot becomes closing.
- From the transfer of a closing word until the drain of that window starts, ``hit_ready`` is low.
  The drain starts as soon as a result FIFO entry is reserved for it, and the slot becomes free at the edge at which the drain's first operation is dispatched.
  A record waiting for that slot then enters it, before any further hit is accepted.
- The result carries the fields of the track that the drain belongs to, whatever records enter the slot afterwards.

A sender must see a track record accepted before it sends the track's hits.
The hit link must keep flowing while a record waits for its slot, because the slot frees only after its closing word.
A hit link that offers a word for a slot that is not open never waits, so the hit link never depends on the track link.

Timing of the pipeline
~~~~~~~~~~~~~~~~~~~~~~

Every operation (hypothesis slot, drain, clear, table access) passes one lane pipeline, one operation per lane per cycle, without stalls.
Edges are counted from the edge that accepts a hit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - I
     - hit register
   * - 1, 2
     - G1, G2
     - geometry multiply, track fields read
   * - 3
     - D
     - dispatch register, slot 0 (slot 1 at edge 4, slot 2 at edge 5)
   * - 4
     - L0
     - lane input register drives the table address
   * - 5
     - T
     - table samples the address
   * - 6
     - L1
     - table word register
   * - 7, 8
     - M1, M2
     - lane multiply
   * - 9
     - B
     - subtract, bin, checks, histogram read address
   * - 10
     - H
     - histogram read port samples the address
   * - 11
     - C
     - count register and forwarding select
   * - 12
     - W
     - increment or clear, write register
   * - 13
     - 
     - histogram write port samples the write

A hit's last histogram write lands at edge 14 at 8 lanes and at edge 15 at 6 lanes, within the bound of 16 cycles from acceptance.
A hit is accepted only when both of its dispatch slots follow at edges 3 and 4 (all three at edges 3 to 5 at 6 lanes).
A hit can be accepted every second cycle (every third at 6 lanes).

Operations on one histogram address are applied in dispatch order, as if each finished before the next started.
An increment that follows another increment of the same bin within three cycles counts both.
A drain reads each bin after every increment of its track, returns the count and leaves zero, and an increment dispatched after the drain's operation on that bin starts from zero.

A drain is 64 operations, bins 0 to 63 in order, one per cycle in every lane.
Hit slots and drain operations never interleave.
A drain starts only with a result FIFO entry reserved, counting results in the FIFO and results still being computed.
With ``res_ready`` held low the result FIFO (four entries) fills, the next drain waits, and ``hit_ready`` stays low from the next closing word on.
Hits and drains therefore stop between operations, never inside one.

Throughput is ``ceil(16 / LANES) * H + 64`` cycles per track of ``H`` hits while results are taken: 1,088 cycles for 512 hits at 8 lanes and 1,600 at 6 lanes.

Results
~~~~~~~

Results leave in the order in which their drains started.
``res_valid`` is high while the result FIFO holds an entry, and the head entry is ``res_data``.

The pass-through bus
--------------------

``pt_in_data`` and ``pt_in_valid`` sampled at edge ``n`` appear on ``pt_out_data`` and ``pt_out_valid`` after edge ``n + 1``, so the receiver samples them at edge ``n + 2``, two cycles after the sender.
``pt_out_data`` keeps the last carried word while ``pt_out_valid`` is low.
The pass-through follows the core reset alone, not the clear sweep that follows it.

The ring
--------

The block is one chip in a daisy chain of 18.
Bytes arrive on ``ring_in_data`` with ``ring_in_valid`` and leave one ``ring_clk`` cycle later on ``ring_out_data`` with ``ring_out_valid``.
A frame is eight bytes with ``ring_in_valid`` high in eight consecutive cycles, and a ninth consecutive byte starts the next frame.
A gap ends a frame.
From release 1.3 on, bytes that the chip ignores after a ring reset are not forwarded, and ``ring_out_valid`` stays low for them up to the next gap (see Ring reset).
A frame cut short by a gap is forwarded as far as it came, with its hop count decremented and, if it is addressed here, with status and read-back in the bytes that it carried, and its command is ignored.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - In
     - Out, frame addressed to this chip
   * - 0
     - hop count
     - hop count minus 1 (255)
   * - 1
     - command: opcode in bits 7:4, ``addr[8]`` in bit 0, bits 3:1 ignored
     - unchanged
   * - 2
     - lane mask (write), lane in bits 2:0 (table read)
     - ring status
   * - 3
     - ``addr[7:0]``
     - unchanged
   * - 4 to 7
     - write data, bits 31:24 first
     - read-back register, bits 31:24 first

A frame whose hop count arrives as 0 is addressed to this chip.
Every frame leaves with its hop count decremented modulo 256.
Frames addressed elsewhere leave otherwise unchanged.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command
     - Action
   * - 0
     - NOP
     - none; the frame carries out the read-back register
   * - 1
     - TABLE_WRITE
     - writes the data to word ``addr`` of the table of every lane whose mask bit is set
   * - 2
     - TABLE_READ
     - reads word ``addr`` of the table of one lane into the read-back register (0 for a lane number of ``LANES`` or more)
   * - 3
     - STATUS_READ
     - reads the status register into the read-back register
   * - 4
     - CLEAR
     - clears the discard counter and the refused flag, and the overflow flag
   * - 5 to 15
     -
     - ignored

Only TABLE_READ and STATUS_READ write the read-back register.
Commands 1 to 4 enter a command FIFO of four frames on the ring side when the frame's last byte arrives.
A command that finds the FIFO full is dropped and sets the sticky overflow flag, even if an entry leaves in the same cycle.
CLEAR clears the overflow flag when it enters the FIFO.
The FIFO is emptied in order into the core by a four-phase request and acknowledge with held data, one command at a time.
A command leaves the FIFO when it enters the held command register, so four can wait beside the one in flight.
The read-pending flag is set from the moment a read enters the FIFO until every read in the FIFO or in flight has its answer latched in the read-back register.
The status byte and the read-back register are copied together when byte 1 of a frame addressed here passes, so one frame carries a consistent pair.
A frame passes the chip long before the core can answer, so a read's answer is carried out by a later frame addressed to this chip.

.. list-table:: Ring status (byte 2 of a frame addressed to this chip)
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - overflow: a command was dropped since the last CLEAR
   * - 1
     - read pending
   * - 2
     - command FIFO full
   * - 7:3
     - 0

.. list-table:: Status register (STATUS_READ)
   :header-rows: 1

   * - Bits
     - Meaning
   * - 15:0
     - discarded hit words, saturating at 65535
   * - 19:16
     - open slots, bit ``t`` for tag ``t``
   * - 20
     - refused: a ring command reached the core during BIST
   * - 21
     - clear sweep running
   * - 31:22
     - 0

The BIST result is seen only on ``mbist_done`` and ``mbist_fail``, because a STATUS_READ during BIST is refused.

A table write takes the table port for one cycle.
It is pending at the dispatch from the edge after the core starts the command, and takes the first dispatch cycle without a hypothesis (a drain, clear or idle cycle).
Hits accepted before the command was seen can hold the next four dispatch cycles (five at 6 and 7 lanes), and the ingress then holds back one hit so that the cycle after them is free.
A table command therefore waits at most four cycles at the dispatch, or five at 6 and 7 lanes, which happens behind a full stream of hits.
A table read is dispatched alike, and its word is latched at the table word register.
Hits accepted after the core acknowledges a write use the new word, and hits whose hypotheses were already dispatched use the old one.
For a hit accepted while the write is in progress the order is free.
Writes to one word take effect in FIFO order.

Resets
------

``rst_n`` and ``ring_rst_n`` are each asserted asynchronously and released through a two-stage synchronizer in their own domain.
``E1`` is the first rising edge of a clock at which its reset is sampled high, and the domain leaves reset after ``E2``.
Registers that drive SRAM inputs have no asynchronous reset.
They clear at the next clock edge, so a reset asserted between edges changes no SRAM pin inside an access.
The one exception is ``*_BIST_EN``, which falls one edge later when a reset meets BIST (see Core reset during BIST).

Core reset (``rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``hit_ready``, ``trk_ready`` and ``res_valid`` are low during reset and during the clear sweep that follows it.
  The sweep writes 0 to all 256 histogram addresses of every lane in 256 cycles.
  It dispatches its first clear at ``E2 + 3`` and its last at ``E2 + 258``.
  ``hit_ready`` and ``trk_ready`` rise together after ``E2 + 258``, and a word offered in that first cycle is accepted.
- Open tracks, the one-entry record register and the result FIFO are lost, and the discard counter and the refused flag are cleared.
  Hits that arrive afterwards for a lost track are discarded and counted, since their slot is free or holds a newer ``gen``.
- Tables keep their contents.
- ``pt_out_valid`` is low from the assertion of ``rst_n`` until the first word carried after it.
  ``pt_in`` sampled at ``E3`` is the first word carried after the reset.
- A ring command whose request is held across the reset is executed once after ``E2``, during the sweep.
  The core's held answer register has no reset.
  Which answer a read returns depends on the phase of the handshake that the reset meets (see Ring reads across a core reset).
- The ring side is not affected.

Ring reads across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 on, the core end of the handshake keeps a flag without reset, ``answered``, which marks the held answer as given for the request that is high.
``W`` is the edge that writes a command's answer, the fifth rising edge of ``clk`` after its request rises for a STATUS_READ or a refused read, and later for a TABLE_READ that waits at the dispatch.
The acknowledge rises at ``W + 1``, and the flag is set at the same edge.
The flag is cleared at the third rising edge of ``clk`` after the request falls, also while the core is in reset.
A command that runs again after the reset leaves the held answer alone while the flag is set.

.. list-table:: Answer of a ring read that a core reset meets, release 1.4 on
   :header-rows: 1
   :widths: 35 65

   * - Phase at the assertion of ``rst_n``
     - Answer
   * - request raised, command not yet started
     - The command runs after ``E2`` and answers then: a STATUS_READ the status of the sweep, a TABLE_READ its word.
   * - command executing (before ``W + 1``)
     - The command runs again after ``E2``, and the answer of that run is returned, as in the row above.
   * - answer written, acknowledge high (from ``W + 1`` until the core sees the request fall)
     - The answer written at ``W``. If the request is still high after the reset, the command runs again without writing the answer, and the ring side latches the same answer from the rerun's acknowledge.
   * - request dropped while the core is in reset
     - The answer written at ``W``, which the ring side latched before dropping the request. The command does not run again, and the next command writes its own answer.

With ``mbist_en`` high through the reset, a command that runs again is refused and the refused flag is set.
A read then answers 0 if the reset came before ``W + 1``, and keeps the answer written at ``W`` otherwise.
A TABLE_WRITE or CLEAR that runs again has the same effect as its first run, because commands reach the core one at a time and no hit is accepted during the sweep.

These outcomes need ``clk`` to run while ``rst_n`` is asserted.
If ``clk`` is stopped while the ring side latches an answer, drops the request and raises its next one, the flag is still set when the next command completes, and a read then returns the answer of the command before it.
The flag also starts unknown at power-up and after scan.
``clk`` must therefore run for at least three cycles before the first ring command reaches the core, which holds whenever ``clk`` runs while ``ring_rst_n`` is asserted.

Releases 1.0 to 1.3 and the derivative's release 1.0 raise the acknowledge at ``W`` and write the answer again whenever the command runs again.
If the ring side had already seen the acknowledge, the rerun rewrites the held answer 50 to 58 ns after the reset is asserted, while the ring side may be latching that answer.
A STATUS_READ, a read refused in BIST, or a TABLE_READ whose rerun is refused because ``mbist_en`` is high after the reset can then return a mix of two answers in its frame's read-back bytes.
This is an erratum of those releases (see Errata in the integration notes).

Ring reset (``ring_rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``ring_out_valid`` is low, ring input is ignored, the command FIFO is emptied and the flags and the read-back register are cleared.
  The first frame read after the reset starts at ``E3`` or later, and a frame already running at ``E3`` is ignored up to its next gap.
- From release 1.3 on, the ignored bytes are not forwarded.
  ``ring_out_valid`` stays low from the reset until the first byte after that gap, so the rest of the running frame and every frame behind it without a gap do not reach the next chip.
- Releases 1.0 to 1.2 and the derivative's release 1.0 forward the ignored bytes unchanged.
  Their reset leaves a gap on ``ring_out_valid``, so the next chip takes the first forwarded byte as the hop count of a new frame and can execute the rest as a command of its own.
  This is an erratum of those releases (see Errata in the integration notes).
- The request and acknowledge levels are 0 in reset, so no reset creates a request.
  The held command register has no reset and changes only while the handshake is idle.
  A command whose request was already seen by the core completes with the held data.
  If the request has fallen before the command completes, the core raises no acknowledge for it, and the ring side waits for the acknowledge to be low before its next request.
- From release 1.4 on, the request that a ring reset drops also clears the core's ``answered`` flag (see Ring reads across a core reset), so the first read after a ring reset writes its own answer, also when both resets come together.
- The core is not affected.

Memory BIST
-----------

BIST follows the level of ``mbist_en``, sampled on ``clk``.

- When ``mbist_en`` is 1, ``hit_ready`` and ``trk_ready`` fall, operations in the lane pipelines finish, drains in progress finish and their results stay in the result FIFO.
  Open tracks and a record in the one-entry register are dropped without results.
- A track that has closed but whose drain has not started is dropped without a result too, because drains start only in normal operation.
  It is dropped when ``mbist_en`` is sampled high at any edge from the one that accepts its closing word (``a``) to the one before its drain's first operation is dispatched.
  With a result FIFO entry free and a hit in the closing word, these are the edges ``a`` to ``a + 4`` (``a + 5`` at 6 and 7 lanes), and from ``a + 5`` (``a + 6``) on the drain has started and its result is kept.
  With a close-only word, the drain's first operation follows the last dispatch slot of the hits before it, at ``a + 1`` at the earliest.
  A track whose drain waits for a FIFO entry with ``res_ready`` held low is dropped whenever BIST is requested.
  A receiver can tell from the ``tag`` and ``gen`` of the results which tracks came back.
- Every SRAM then stays idle (``*_MEN`` and ``*_BIST_MEN`` low) for at least one cycle each side of every change of ``*_BIST_EN``.
- The sequencer runs March C- on all SRAMs at once (16 at 8 lanes, 12 at 6 lanes): w0 up, then r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0.
  The address runs over 0 to 511, and histograms act only on addresses 0 to 255.
  Data is all zeros or all ones, and every read is compared with what it should hold.
- ``mbist_done`` rises when the sequence is complete and ``*_BIST_EN`` is low again.
  ``mbist_fail`` is set by any miscompare.
  Both stay until ``mbist_en`` falls, and both are 0 while ``mbist_en`` is 0.
- When ``mbist_en`` falls, a sequence still running is stopped, ``*_BIST_EN`` falls with its idle cycles, and the clear sweep runs before ``hit_ready`` and ``trk_ready`` rise.
  Table contents are undefined after BIST and must be loaded again.
- With ``mbist_en`` high through a core reset, BIST starts after the reset and no sweep runs first.
- A ring command that reaches the core during BIST is acknowledged without effect, a read answers 0, and the refused flag is set.

BIST run time
~~~~~~~~~~~~~

March C- takes 5,120 cycles, because w0 and r0 take one cycle at each of the 512 addresses and the four read-write elements take two: 512 × (1 + 4 × 2 + 1).
From idle BIST adds 16 cycles to the March.
Two take the request and find the block idle, three start the sequencer and raise ``*_BIST_EN`` with its idle cycle, eight bring the last read through the compare, and three lower ``*_BIST_EN`` and raise ``mbist_done``.

Work in progress delays the start as a whole.
The last drain's result must have entered the result FIFO, and the last operation must have left the dispatch register (stage D) 14 cycles before.
A hit accepted at edge ``a`` has its last dispatch slot at ``a + 4``, so it holds the start as idle would at ``a + 18``.
At 6 lanes the last slot is at ``a + 5`` and the start is held as idle would at ``a + 19``.
In the clear sweep the last clear is dispatched at the edge that samples ``mbist_en``.

In the table, ``n`` is the edge that samples ``mbist_en`` high, ``r`` the edge that writes the last drain's result into the result FIFO (``res_valid`` rises after it if the FIFO was empty), and ``a`` the edge that accepted the last hit with hypotheses.
The clear sweep counts from the edge of its first clear, so a request sampled at ``E2 + 1`` or ``E2 + 2`` runs as from idle.

.. list-table:: Edge after which ``mbist_done`` rises
   :header-rows: 1

   * - Entry
     - ``mbist_done`` after edge
   * - from idle
     - ``n + 5136``
   * - with hits or drains in progress
     - ``max(n, r, a + 18) + 5136`` (``a + 19`` at 6 lanes)
   * - during the clear sweep
     - ``n + 5150``
   * - with ``mbist_en`` high through a core reset
     - ``E2 + 5137``, one edge more than from idle because the controller leaves its initial state one edge after ``E2``

Core reset during BIST
~~~~~~~~~~~~~~~~~~~~~~

This is the behaviour of release 1.1.
``R1`` is the first rising edge of ``clk`` after ``rst_n`` is asserted, and ``R2`` the edge after it.
With ``test_mode`` at 0 the two-stage synchronizer holds the core in reset at both, whatever the length of the pulse, so ``E2`` is ``R2`` or later.
In test mode the resets come straight from the ports, and a pulse of ``rst_n`` must then cover a rising edge of ``clk``.

Each lane's clock gate passes the clock to its two macros during a reset and while BIST runs, and may stop it after ``E2`` until the sweep or a new BIST starts.
The table gives the SRAM pins as each macro samples them at the edges of its clock.

.. list-table:: SRAM pins around a core reset during BIST
   :header-rows: 1

   * - Edge of the macro's clock
     - ``*_MEN``, ``*_BIST_MEN``
     - ``*_BIST_EN``
   * - ``R1``
     - as BIST drives them
     - as BIST drives it
   * - ``R1 + 1``
     - 0
     - as at ``R1`` if the sequencer was driving BIST (from raising ``*_BIST_EN`` through the settling cycles) or either port of the macro was accessed at ``R1``, else 0
   * - from ``R1 + 2`` to the first edge after ``E2``
     - 0
     - 0

Every macro therefore sees ``*_BIST_EN`` fall with an idle cycle on each side, at any point of the March, in the cycles that enter or leave it, and in the settling cycles after the last read.
The fall is held back by one edge whenever an access may still be on its way, so the rule also holds where the reset reaches the registers of one BIST interface an edge apart.
Release 1.0 clears ``*_BIST_EN`` at ``R1`` together with the accesses, so a macro that is accessed at ``R1`` sees ``*_BIST_EN`` fall right behind the access, which breaks the datasheet's idle-cycle rule.

- ``mbist_done`` and ``mbist_fail`` fall when ``rst_n`` is asserted and are 0 during the reset.
  A result of the interrupted March is not kept.
- With ``mbist_en`` high through the reset, BIST starts again from its first element, and ``mbist_done`` rises after ``E2 + 5137`` as in the table above.
  ``mbist_fail`` then reports only the new run.
- With ``mbist_en`` low after the reset, the clear sweep runs and ``mbist_done`` and ``mbist_fail`` stay 0.
  A new ``mbist_en`` during the sweep starts BIST as the table above gives for that entry, and one after the sweep waits, as after work in progress, until the last clear has left the dispatch register 14 cycles before.
- Table contents are undefined, as after any BIST, and must be loaded again.
- The ring side is not affected: frames pass with one ``ring_clk`` of latency, and commands keep entering the command FIFO.
  The refused flag is cleared with the rest of the status.
- A ring command whose request is held across the reset reaches the core after ``E2``.
  With ``mbist_en`` low it is executed once during the sweep.
  With ``mbist_en`` high it arrives after BIST has started again, so it is refused, a read answers 0 and the refused flag is set.
  From release 1.4 on, a read whose answer was written before the reset keeps that answer (see Ring reads across a core reset).
- A hit or record offered in the first cycle after ``E2`` waits, because ``hit_ready`` and ``trk_ready`` stay low through the sweep or the new BIST, and is accepted in the first cycle in which they are high.

Test mode
---------

``scan_en`` and ``test_mode`` are 0 in functional use.
With ``test_mode`` at 1 the resets come straight from ``rst_n`` and ``ring_rst_n``, and every clock gate passes the clock while ``scan_en`` is 1.
There are eight scan chains: chains 0 to 6 in the ``clk`` domain, stitched by location, and chain 7 in the ``ring_clk`` domain.
No chain crosses a domain or ends on a synchronizer's first stage.
In the RTL the scan outputs are tied to 0, and the chains are stitched in the layout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Increments of one bin within three cycles
     - every increment counts (forwarding)
   * - A drain behind the last increment of its track
     - the drain reads the bin after that increment
   * - The next track's increment right after a drain of the same slot
     - it starts from zero
   * - A record for a slot that is open or closing
     - it waits in the one-entry register, and ``trk_ready`` is low
   * - A hit for a slot that is not open, or of another ``gen``
     - accepted, discarded and counted
   * - A table write beside hypothesis reads
     - order free for hits in flight, new word for hits accepted after the acknowledge
   * - Two table writes to one word
     - FIFO order
   * - Ring commands during the clear sweep
     - executed in clear slots
   * - Ring commands during BIST
     - refused, flagged, and a read answers 0
   * - BIST requested after a track's closing word, before its drain starts
     - the track is dropped without a result, as an open track is
   * - ``ring_rst_n`` released inside a frame
     - the rest of the frame and the frames behind it without a gap are ignored, and from release 1.3 on they are not forwarded
   * - Ring commands during a core reset
     - held, then executed once after it, or refused if ``mbist_en`` is high through the reset
   * - A core reset that meets a ring read
     - from release 1.4 on, the answer of the run after the reset if the reset comes before the acknowledge edge ``W + 1``, and the answer written at ``W`` from then on (see Ring reads across a core reset)
   * - A core reset during BIST
     - the March stops, every SRAM is idle one cycle each side of the ``*_BIST_EN`` fall, and ``mbist_done`` and ``mbist_fail`` fall with the reset and then follow a new run
   * - A fifth ring command while four wait
     - dropped, overflow flag set
   * - ``res_ready`` held low
     - hits and drains stop between operations, table writes pass
   * - A hit, record or frame in the first cycle after a reset or after BIST
     - accepted and processed normally
