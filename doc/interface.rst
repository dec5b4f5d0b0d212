Honiton-DMSC interface
======================

These notes give what is seen at the ports and registers of ``dmsc_top`` and ``dmsc_part``.
The function behind them is in *Honiton-DMSC specification*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 87.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - clk
     - west
     - raw mosaic sample
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - sample taken when high with ``s_axis_tvalid``
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - west
     - first sample of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - last sample of a line
   * - ``m_axis_tdata``
     - out
     - 256
     - clk
     - east
     - output pixel, band b in bits 16b+15..16b
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - pixel valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - east
     - pixel taken when high with ``m_axis_tvalid``
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - east
     - first pixel of a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - last pixel of a line
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - north
     - access request, held until ``csr_ack``
   * - ``csr_we``
     - in
     - 1
     - reg_clk
     - north
     - write when high, read when low
   * - ``csr_addr``
     - in
     - 8
     - reg_clk
     - north
     - byte address, bits 1..0 ignored
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - north
     - one-cycle acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - north
     - read data in the ``csr_ack`` cycle of a read, zero in every other cycle
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode, bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, opens the clock gates
   * - ``scan_in``
     - in
     - 20
     - shift
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift
     - south
     - scan chain outputs, low until the chains are stitched

Pixel input
-----------

A sample is taken on a rising edge of ``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
A frame is H lines of W samples in raster order, its first sample with ``s_axis_tuser`` high and the last sample of each line with ``s_axis_tlast`` high.
Band b = 4 (y mod 4) + (x mod 4) is sampled at pixel (y, x).

``s_axis_tready`` is low while ``rst_n`` is asserted and until the first clock after its synchronized release, while no frame is in progress and the pending set's enable is 0, while the input FIFO is full, and for the line gaps and padding rows once the FIFO has filled.
It is a register, so it follows each of these one clock late.
While no frame is in progress the active set takes the pending set on every clock, so the pending enable is the one a new frame would start on.
A source may present a sample at any time, including the first clock after a reset, and it is taken once ``s_axis_tready`` is high.

Between frames a sample with ``s_axis_tuser`` low is taken and discarded, and the DROPPED status bit is set.
Its ``s_axis_tlast`` is not checked, so only DROPPED is set.
A sample with ``s_axis_tuser`` high inside a frame is held until the current frame has been completed with zero samples and padded, and then starts the next frame (SOF_EARLY).
``s_axis_tlast`` is checked against the count of W and only sets EOL_ERR when it differs.

A frame occupies the sequencer for (H + 10)(W + 64) advances, its line gaps and padding rows included.
"Inside a frame" means before the frame's last sample has been taken.
The first sample of the next frame may be offered as soon as that last sample has been taken.
It waits in the input FIFO, ``s_axis_tready`` falls once the FIFO holds 4 samples, and the sample starts the next frame when the padding has ended, with no status bit (runs ``workload``, which sends two frames back to back, and ``enable``, which offers a frame during the previous one's padding and reads STATUS as 0 afterwards).
A sample with ``s_axis_tuser`` low offered after a frame's last sample waits in the FIFO in the same way and is discarded with DROPPED when the padding has ended, also while the pending enable is 0.
The top bench run ``stray_padding`` offers one such sample, then three followed by the next frame's first sample, and reads STATUS as 0 until the sequencer is idle and as DROPPED afterwards, and ``stray_16x8`` checks the frames that follow such samples pixel by pixel.

While ``s_axis_tready`` is low for a disabled engine, no sample is taken, so none is dropped.
A set with enable 0 that lands during a frame leaves ``s_axis_tready`` high until that frame has ended, so up to 4 samples of the next frame enter the FIFO.
They start that frame once a set with enable 1 is active (run ``enable``).

Pixel output
------------

A pixel is delivered on a rising edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
Every frame delivers exactly H lines of W pixels, ``m_axis_tuser`` high on pixel (0, 0) and ``m_axis_tlast`` high on the last pixel of each line.
Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` unchanged, until the pixel is taken.

``m_axis_tready`` may go low at any clock, in a line, in the line gap or in the padding rows.
The engine then stops advancing within the 3 entries of the skid buffer, so no pixel is lost and the values do not change, and ``s_axis_tready`` falls once the input FIFO is full.
With ``m_axis_tready`` high and a sample available on every clock the output delivers each line of W pixels on W consecutive clocks.

``m_axis_tuser`` and ``m_axis_tlast`` are low in every clock where ``m_axis_tvalid`` is low.
Every stream run of the top bench checks this on every clock, and ``starved_64x16`` starves the input so that ``m_axis_tvalid`` falls right after a frame's first pixel and after a line's last pixel has been taken.
``m_axis_tdata`` has no defined value then, and in simulation it is unknown until the skid buffer's first write, since the buffer's data has no reset.
No run checks ``m_axis_tdata`` in those clocks, and the two-state benches cannot show the unknown value.

An assertion of ``rst_n`` takes ``m_axis_tvalid`` low at once, even while a beat is offered and not taken, and that beat is lost (run ``reset_core``).

Register port
-------------

An access starts when ``csr_req`` is high and ``csr_ack`` is low at a rising edge of ``reg_clk``.
The master holds ``csr_req``, ``csr_we``, ``csr_addr`` and ``csr_wdata`` until it sees ``csr_ack`` high at a rising edge, and drops ``csr_req`` (or presents its next access) at that edge.
``csr_ack`` is high for exactly one cycle per access.
Reads return ``csr_rdata`` in the ``csr_ack`` cycle.
An ordinary access raises ``csr_ack`` right after the edge where it starts, so the master sees it at the next rising edge.
A next access presented at the acknowledging edge starts at the edge after it, so the port serves at most one access every two cycles (every run).
APPLY and STATUS writes may wait longer, until their transfer to the core is done (see below).
At the rated clocks a transfer or clear handshake returns to idle 7 ``reg_clk`` cycles after it starts, or up to 11 where its synchronizers resolve late.
From that edge BUSY reads 0, and a STATUS write, or an APPLY held behind the transfer, is served there and seen acknowledged at the next edge.
``csr_ack`` is low while ``reg_rst_n`` is asserted, and a request held across the release is served once the register domain is out of reset.

Registers
---------

Addresses are byte addresses.
Reads of unlisted addresses return 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x00
     - ID
     - RO
     - 31..0
     - 0x444D5343
     - block identifier
   * - 0x04
     - CTRL
     - RW
     - 0
     - 1
     - ENABLE
   * - 0x08
     - FRAME_SIZE
     - RW
     - 11..0, 27..16
     - 2048, 1088
     - WIDTH in bits 11..0, HEIGHT in bits 27..16
   * - 0x0C
     - LAMBDA
     - RW
     - 31..0
     - 0x00010000
     - regularization term
   * - 0x10
     - APPLY
     - W, R
     - 0
     - 0
     - write 1 to apply the register set; reads BUSY
   * - 0x14
     - STATUS
     - RW1C
     - 2..0
     - 0
     - DROPPED (bit 2), EOL_ERR (bit 1), SOF_EARLY (bit 0), cleared by ``rst_n``, kept through ``reg_rst_n``
   * - 0x40 + 4b
     - GAIN[b]
     - RW
     - 15..0
     - 0x1000
     - gain of band b, unsigned Q4.12, b = 0..15

WIDTH and HEIGHT are stored with bits 1..0 cleared and limited to 16..2048 and 8..2048, so a value outside the range reads back as the nearest limit.
Unused bits read as 0.
Write data outside a register's bits is ignored, so a WIDTH or HEIGHT of 4096 or more is taken modulo 4096 before the limit (run ``config_idle``, which sets every unused bit of CTRL and FRAME_SIZE and random unused bits of GAIN).
APPLY acts on bit 0 and STATUS on bits 2..0 only (top bench run ``write_bits``, which writes both with all their unused bits set).

Reading a register returns the register-side set, not the set the core is running on.
BUSY is high from an apply until its handshake has returned to idle, and while a replay is waiting or in flight.
It is also high while the core's acknowledge is seen high, which a core reset sets until the core has seen ``req`` low after the release.
A read sees a core reset in BUSY from the fourth rising edge of ``reg_clk`` after ``rst_n`` asserts, and one that starts earlier may return 0.
A write of 0 to APPLY does nothing and is acknowledged at once (run ``config_idle``).
A write to STATUS with bits 2..0 all 0 does nothing and is acknowledged at once (top bench run ``write_bits``, with all three flags set).

The core sets a flag on the clock where the sequencer takes, discards or holds back the sample that causes it.
STATUS is read through a two-stage synchronizer on ``reg_clk``, so a read may see a flag that the core has set or cleared up to four ``reg_clk`` edges late.
Top bench run ``status_delay`` reads STATUS back to back while the core sets flags and core resets clear them, and checks every read against the core's flags at the edge where ``csr_ack`` is seen.
The check is a bound only, so a read that sees a change earlier also passes.

In the first two ``reg_clk`` cycles after the register domain leaves reset, BUSY reads 1 and STATUS reads 0 whatever their state, because the synchronizers of the core's acknowledge and flags restart from their reset values.
An APPLY or a STATUS write started in those cycles, while the register side sees the core out of reset, is held until they have passed.
Top bench run ``reg_release`` covers both.
A request held across the release gives the first cycle, and the run starts reads in the first, second and third cycles and APPLY and STATUS writes in the first and second.
It checks that the APPLY is acknowledged no earlier than the edge after the third cycle starts, and that the core clears its flags only after that cycle has started.

The master must hold ``csr_req`` until ``csr_ack``.
An APPLY withdrawn before its ``csr_ack`` copies and sends nothing.
A STATUS write withdrawn after its handshake has started still clears its bits in the core, but leaves the handshake marked as started, so the next STATUS write is acknowledged once the handshake is idle without sending its own mask.
A core or register reset clears that mark.
Top bench run ``withdraw`` covers each of these.
It withdraws an APPLY held behind a transfer and checks the pending set, also after a core reset has replayed the last applied set.
It then withdraws STATUS writes two cycles after they start, before and after a core reset and a register reset.

Where requests meet
-------------------

The register side takes the core reset from ``rst_n`` through a reset synchronizer of its own on ``reg_clk`` (``u_core_view``), which holds a reset of any length, followed by the two-stage synchronizer ``u_cfg_cdc.u_core_seen_sync``, which no reset clears.
Every grant of an APPLY or STATUS write and every start of a transfer, clear or replay reads only this view.
It falls on the second ``reg_clk`` edge after ``rst_n`` asserts and rises on the fourth after ``rst_n`` is released.

The last column names the bench run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - bench run
   * - register write during a transfer
     - lands in the register-side set only; the set in flight is unchanged
     - ``config_frame`` shows the write reaching the core with the next APPLY; no run observes the set in flight, since the next APPLY replaces it
   * - register read while a transfer runs, or after a register reset while the core runs on an older set
     - returns the register-side set, never the pending or active set
     - ``reset_reg`` reads the defaults after a register reset; no run reads a set register while a transfer runs
   * - APPLY while a transfer is in flight
     - ``csr_ack`` is held until the handshake is idle, then the new set is copied and sent
     - ``config_frame``
   * - APPLY while a replay waits or runs after a core reset
     - held like any APPLY behind a transfer, or sent in place of the replay if it is granted before or on the edge where the replay would start; the core ends on the newer set
     - none
   * - APPLY while the register side sees the core in reset
     - acknowledged at once; the set is sent when the register side sees the core out of reset
     - ``reset_core`` in reset; none after the release
   * - ``rst_n`` asserted while an APPLY waits behind a transfer
     - acknowledged once the register side sees the core in reset; the transfer in flight is dropped, and the waiting APPLY's set is copied and sent as the replay
     - none
   * - ``reg_rst_n`` asserted while an APPLY waits behind a transfer
     - the access ends without ``csr_ack`` and copies nothing; the transfer in flight is complete in the pending set or not captured
     - none
   * - ``reg_rst_n`` asserted around the edge that grants an APPLY with the handshake idle
     - the pending set keeps the earlier set or takes the new one whole; an APPLY acknowledged on that edge may still be dropped
     - ``make test-reset-race``, shape ``grant`` (timed register side)
   * - register write while the core is in reset
     - lands in the register-side set, as at any time
     - ``reset_core``, whose frame after the replay runs on a set written in core reset
   * - APPLY in the first two cycles of the register domain after a register reset
     - held until the core's acknowledge has been seen low
     - top bench ``reg_release``
   * - STATUS write while the register side sees the core in reset
     - acknowledged at once and clears nothing; the core reset has cleared every flag, and a flag that the core sets in the clocks after its release stays set
     - ``reset_core`` in reset; none after the release
   * - ``rst_n`` asserted while a STATUS write waits for its handshake
     - acknowledged once the register side sees the core in reset; the core reset clears every flag
     - none
   * - ``reg_rst_n`` asserted while a STATUS write waits for its handshake
     - the access ends without ``csr_ack``; the flags are cleared if the request had reached the core's synchronizer, and kept otherwise
     - none
   * - ``reg_rst_n`` asserted around the edge that starts a STATUS clear
     - the core clears exactly the written bits or nothing
     - ``make test-reset-race``, shape ``clear`` (timed register side)
   * - two applies before a frame start
     - the later set replaces the earlier in the pending set; the frame runs on the later one
     - ``config_frame``
   * - apply landing in the pending set during a frame
     - becomes active when that frame has ended
     - ``config_frame``, ``enable``
   * - apply landing while no frame is in progress
     - becomes active on the next clock
     - ``config_frame``, ``config_idle``
   * - set reaching the pending set around a frame's start
     - a frame runs on the set held in the pending set during the advance that takes its first sample from the input FIFO; a set that reaches the pending set at the end of that advance becomes active when the frame has ended
     - none lands a set on exactly that clock; ``config_frame`` covers a set that is pending well before the next frame's first sample is taken
   * - set with enable 0 reaching the pending set at the start of the advance that takes a frame's first sample
     - the start was decided one clock earlier on the previous pending enable, so the frame starts, runs on the new set to its end, and no later frame starts
     - none
   * - error event in the clock where the core clears that STATUS bit
     - the bit stays set; the register port cannot place its write on a given ``clk`` edge, so a read after the write may return the bit set or cleared
     - none
   * - read of STATUS after a write to it
     - returns the cleared bits as 0, unless an event has set them again, because the write is acknowledged only after the core has cleared them
     - ``malformed``
   * - ``m_axis_tready`` low mid-line, in the line gap or during padding
     - the engine stops advancing; no data is lost or changed
     - ``stalls``
   * - ``rst_n`` asserted while a beat is offered on ``m_axis``
     - ``m_axis_tvalid`` falls at once and the beat is lost
     - ``reset_core``
   * - ``rst_n`` asserted while a sample is offered on ``s_axis``
     - ``s_axis_tready`` falls at once and the sample is not taken
     - ``reset_core``
   * - ``s_axis_tuser`` in the first clock after ``rst_n`` releases
     - the sample is taken once ``s_axis_tready`` rises and starts a frame on the default set
     - ``reset_core``
   * - ``s_axis_tuser`` in the first clock after ``reg_rst_n`` releases
     - no effect on the pixel path; the frame starts on the active set
     - ``reset_reg`` holds the register reset across a frame start; no run places the start at the release
   * - ``csr_req`` held across the release of ``reg_rst_n``
     - not served in reset; served once the register domain is out of reset, on the reset register set, so a held write lands in the default set and a held APPLY sends the register-side set as it then stands
     - ``reset_reg`` holds a read across the release and presents one in the first cycle after it; top bench ``reg_release`` holds an APPLY and a STATUS write; no run holds a register write
   * - ``rst_n`` asserted during a transfer
     - the transfer is dropped and replayed after the core reset, if the valid flag is set
     - ``reset_core``
   * - ``reg_rst_n`` asserted during a transfer
     - the core keeps its sets; the transfer is either complete or not captured
     - ``reset_reg``

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, gated at the partition's root by ``advance``
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset
   * - ``advance``
     - in
     - 1
     - registered advance, enable of the root clock gate
   * - ``bc_raw``, ``bc_guide``, ``bc_out_guide``
     - in
     - 16 each
     - broadcast samples
   * - ``bc_col``, ``bc_row``
     - in
     - 12 each
     - broadcast position
   * - ``bc_last_tile_col``, ``bc_last_tile_row``
     - in
     - 9 each
     - C - 1 and T - 1 of the frame
   * - ``band_col``
     - in
     - 2
     - column phase, tied at each instance to its index
   * - ``cfg_lambda``
     - in
     - 32
     - lambda of the active set
   * - ``px_data``
     - out
     - 64
     - four bands of one pixel, band 4p + band_col in bits 16p+15..16p
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

The broadcast fields and the ``LATENCY`` from a word to its pixel on ``px_data`` are defined in the specification under *Broadcast rows*.
``px_data`` holds a defined pixel only ``LATENCY`` advances after a word of an output position, and may hold anything in other clocks.
The partition's logic does not use ``test_mode``, which keeps its test ports equal to the top's; its RTL reads it only to switch off its assertions.
The bench sees the partitions only through the top's output beats.

Bench runs
----------

A run named on its own is a run of the self-checking bench ``dmsc_tb``, which CI and sign-off run.
A top bench run is a run of the register port or stream bench of the top in ``tests/top``, with stand-in partitions, and every stream run is repeated with the partitions.
``tests/top/run.sh`` runs them (``make test-top``), which CI runs and sign-off does not.
It also runs each register port run once for every expectation marked in it, with that expectation made wrong, and each stream or register port run named by an RTL change in ``tests/cases/top`` on a copy of the RTL with that change, and fails if any of these passes.
