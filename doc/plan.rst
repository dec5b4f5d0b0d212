Honiton-DMSC specification
==========================

Honiton-DMSC is the demosaic engine of the hyperspectral inspection camera SoC, built on IHP SG13G2.
The sensor carries a 4x4 filter mosaic, so each pixel sees one of sixteen bands.
The engine takes one 16-bit mosaic sample per clock on AXI4-Stream and returns one sixteen-band pixel per clock on a 256-bit AXI4-Stream, sustained across a line, at 87.5 MHz.

The top level ``dmsc_top`` applies a gain per band, forms a pseudo-panchromatic guide image with a fixed 5x5 kernel, holds the line buffers and broadcasts guide and raw samples to four identical hardened partitions ``dmsc_part`` (instances ``u_part0`` to ``u_part3``).
Each partition runs guided residual interpolation for the four bands of one column phase and returns their values for every pixel.
The top merges the four partition outputs into the output word.
A register port on its own clock carries the band gains, the regularization term, the frame size and an enable.

This document is the specification.
Port and register detail that verification needs is in the interface notes (*Honiton-DMSC interface*), and the findings of the plan review are in *Honiton-DMSC design review*.

Terms
-----

We use these names throughout.

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - ``W``, ``H``
     - frame width and height in pixels, both multiples of 4, 16 <= W <= 2048, 8 <= H <= 2048
   * - ``C``, ``T``
     - frame width and height in tiles, C = W/4 and T = H/4
   * - band
     - band b = 4p + q sees pixel (y, x) when y mod 4 = p and x mod 4 = q
   * - tile
     - tile (t, c) covers rows 4t..4t+3 and columns 4c..4c+3
   * - site
     - the pixel (4t+p, 4c+q) where band (p, q) is sampled in tile (t, c)
   * - advance
     - one step of the lockstep pipeline, which moves every stage by one pixel position
   * - ``G``
     - the line gap, 64 advances after every line
   * - ``D``
     - the output delay, 8 pixel rows behind the broadcast

Partition k holds the four bands of column phase q = k, which are bands k, 4+k, 8+k and 12+k.
In each row exactly one of them, the band of row phase p = y mod 4, receives a sample every 4 clocks.
We call it the live band.

Function
--------

All arithmetic is on integers.
``>>`` is an arithmetic shift right, which rounds towards minus infinity, and ``clamp(v, lo, hi)`` limits v to the range.
The Python model in ``model/`` implements exactly these steps and is the reference for every bench run.

Gain
~~~~

Each raw sample R(y, x) of band b is multiplied by the band's gain ``gain[b]``, an unsigned Q4.12 number (1.0 is 0x1000), with rounding and saturation:

.. code-block:: none

   I(y, x) = min(65535, (R(y, x) * gain[b] + 2048) >> 12)

All later steps see only the gained samples I.

Guide
~~~~~

The guide G is a 5x5 weighted average of I with weights w = (1, 2, 2, 2, 1) along both axes, which sum to 64:

.. code-block:: none

   G(y, x) = (sum over i, j in -2..2 of w[i+2] * w[j+2] * I(y+i, x+j) + 32) >> 6

In any 5x5 window the two outer rows share a row phase, so each row phase has weight 2 of 8 and each column phase likewise.
Every band then has weight 4 of 64 and the guide carries no band bias in the interior.

Samples outside the frame are filled from samples of the same frame:

.. list-table::
   :header-rows: 1

   * - edge
     - rule
     - phase kept
   * - left, x < 0
     - use column x + 4
     - yes
   * - right, x >= W
     - use column x - 4
     - yes
   * - bottom, y >= H
     - use row y - 4
     - yes
   * - top, y < 0
     - use row -y
     - no

At the top edge the same-phase row above the frame has not arrived, so rows 0 and 1 of the guide take the mirrored rows.
Row 0 is formed from rows (2, 1, 0, 1, 2), which gives row phase 1 double weight and row phase 3 none, and row 1 from rows (1, 0, 1, 2, 3).
This top-edge band bias is a known deviation of the design.
It changes only the guide of rows 0 and 1, and the output at the sites of those rows still equals the gained sample.

Statistics
~~~~~~~~~~

For band (p, q) the window of tile (t, c) is the 3x3 block of its sites in tiles t-1..t+1 and c-1..c+1.
Sites outside the frame take the nearest tile inside it in the same band, so tile row -1 is replaced by tile row 0, tile row T by T-1, tile column -1 by 0 and tile column C by C-1.
Over the nine sites (I_i, G_i) the partition forms

.. code-block:: none

   S_I  = sum I_i            (20 bits)
   S_G  = sum G_i            (20 bits)
   S_IG = sum I_i * G_i      (36 bits)
   S_GG = sum G_i * G_i      (36 bits)
   N    = 9 * S_IG - S_I * S_G                  (signed, 40 bits)
   M    = 9 * S_GG - S_G * S_G + lambda         (unsigned, 40 bits)

where ``lambda`` is the 32-bit unsigned regularization term of the register set.
N and M are 81 times the window's covariance and variance, so lambda is in those units.

Regression divide
~~~~~~~~~~~~~~~~~

The gain coefficient a is unsigned Q2.11 (13 bits), the quotient N / M truncated and clamped to [0, 4):

.. code-block:: none

   a = 0                          if N <= 0 or M = 0
   a = 8191                       if N >= 4 * M
   a = floor(N * 2048 / M)        otherwise

Residual
~~~~~~~~

At the site of tile (t, c) with sample (I_c, G_c) the partition stores

.. code-block:: none

   d = I_c - ((a * G_c + 1024) >> 11)

as a 19-bit signed number.
For a in [0, 4) and 16-bit samples d lies in [-262140, 65535], so it never saturates.
We keep the offset and the residual of guided residual interpolation on the same grid, so their sum d is stored and a bank entry holds only a and d.

Interpolation and output
~~~~~~~~~~~~~~~~~~~~~~~~

Every output pixel (y, x) gets a value for each of the sixteen bands.
For band (p, q) the four nearest sites are found per axis:

.. code-block:: none

   v = y - p
   if v < 0:           t0 = 0,   fy = 0
   elif v >> 2 >= T-1: t0 = T-1, fy = 0
   else:               t0 = v >> 2, fy = v & 3

and likewise c0 and fx from x - q against C - 1.
The corner weights are w00 = (4-fy)(4-fx), w01 = (4-fy) fx, w10 = fy (4-fx) and w11 = fy fx, which sum to 16.
With the coefficients (a, d) of tiles (t0, c0), (t0, c0+1), (t0+1, c0) and (t0+1, c0+1):

.. code-block:: none

   A   = w00 a00 + w01 a01 + w10 a10 + w11 a11        (17 bits)
   Dd  = w00 d00 + w01 d01 + w10 d10 + w11 d11        (23 bits, signed)
   out = clamp(((A * G(y, x) + 16384) >> 15) + ((Dd + 8) >> 4), 0, 65535)

A corner of weight zero contributes nothing whatever its entry holds, and may lie outside the frame.
At a band's own site both weights fx and fy are zero, A = 16a and Dd = 16d, so the output equals the gained sample I there exactly.
Beyond the outermost sites of a band the coefficients of the nearest site are used with the pixel's own guide.

The output word carries band b in bits 16b+15..16b.
Partition k returns the bands of column phase k on ``px_data``, band 4p+k in bits 16p+15..16p, and the top places them.

Data flow and timing
--------------------

Frame sequence
~~~~~~~~~~~~~~

The sequencer in the top counts the advances of a frame.
A frame has H + 10 input rows of W + G advances each, in raster order.
In the first H rows the first W advances each take one sample from the input FIFO and the last G advances take none.
The last 10 rows take no samples.
They are end-of-frame padding, 2 rows for the guide kernel and D = 8 rows for the output delay.
A frame therefore takes exactly (H + 10)(W + G) advances, and all its output pixels leave within them.

An advance happens on a clock when the input FIFO holds a sample (or the advance takes none) and the output skid buffer has room.
The advance is registered in the sequencer and enables the root clock gates of the top's pipeline and of every partition.
With a sample on every clock and ``m_axis_tready`` high the engine advances on every clock.

For the sensor's 2048 x 1088 frame a frame takes 1098 x 2112 = 2,318,976 clocks, which is 90,752 clocks beyond one per pixel.
At 87.5 MHz that is 37.7 frames per second against the required 35.
Each line delivers W output beats on W consecutive clocks when the output is not stalled.

Broadcast rows
~~~~~~~~~~~~~~

While input row y_in is read the top broadcasts row r = y_in - 2, column by column, after a fixed number of advances.
One broadcast word goes to all four partitions on the same clock and carries:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content at broadcast position (r, x)
   * - ``bc_raw``
     - 16
     - I(r, x), meaningful when 0 <= r < H and x < W
   * - ``bc_guide``
     - 16
     - G(r, x), same range
   * - ``bc_out_guide``
     - 16
     - G(r - 8, x), meaningful when 0 <= r - 8 < H and x < W
   * - ``bc_col``
     - 12
     - x, from 0 to W + G - 1
   * - ``bc_row``
     - 12
     - y_in = r + 2, from 0 to H + 9
   * - ``bc_last_tile_col``
     - 9
     - C - 1 of the current frame
   * - ``bc_last_tile_row``
     - 9
     - T - 1 of the current frame

Outside the meaningful ranges the sample fields may hold anything, and the partitions must not let them reach a weighted result.
The output pixel of broadcast position (r, x) is (r - 8, x).
It leaves the partition on ``px_data`` exactly ``LATENCY`` advances after the advance that loads the word into the partition's input registers, where ``LATENCY`` is a constant of the partition's package that the top imports.
The top keeps the valid, ``tuser`` and ``tlast`` flags of each position in a matching shift register, so only positions with 0 <= r - 8 < H and x < W reach the skid buffer.

Each output-guide sample passes four stages from the line-buffer read to every partition's input register: the read with its output register, the word select, the launch register in the centre of the band and the partition's input register.
The lane is chosen beside each guide macro, so that only 16 bits a macro travel to the word select.
The four samples of a word wait in the output register for their column, so they arrive 4 to 7 advances after the read.
The live raw sample and guide come from the kernel, which needs columns up to x + 2 and the edge fill, so they leave the launch register 12 advances after their sample was taken from the FIFO.
All four partitions capture the same word on the same edge, because a pixel's four band groups leave on the same clock.

.. list-table::
   :header-rows: 1

   * - advance after the FIFO pop
     - stage
   * - 1 to 3
     - gain select, partial products, rounding and saturation
   * - 5
     - four raw-ring rows and the incoming row, one column per advance
   * - 6
     - row select with the top and bottom fill
   * - 7
     - column sums with the right-edge fill
   * - 11
     - window sum with the left-edge fill
   * - 12
     - broadcast launch registers
   * - 13
     - partition input registers
   * - 29
     - ``px_data`` holds the pixel (``LATENCY`` = 16)
   * - 30
     - skid buffer write

The whole path is 30 advances, below G, so all of a frame's output leaves within the frame's own advances.

Coefficient schedule
~~~~~~~~~~~~~~~~~~~~

For band p, coefficient row t is computed from the live samples of tile row t + 1, which arrive in broadcast row 4t + p + 4.
It first carries weight as the lower row of output row 4t + p - 3, which is broadcast in row 4t + p + 5, and is last weighted as the upper row of output row 4t + p + 3, broadcast in row 4t + p + 11.
The next coefficient row of the same parity, t + 2, overwrites it in broadcast row 4t + p + 12.
So with D = 8 the entry is written in the broadcast row before its first weighted use, and the line gap lets that write land before the next row starts.
It is overwritten in the broadcast row after its last weighted use.
D = 7 would weight the entry in the row that writes it and D = 9 in the row that overwrites it, so D = 8 is the only delay that works.
The only overlap is the zero-weight read as the lower row of output row 4t + p - 4, broadcast in the row that writes the entry, and weight zero makes it harmless.
Coefficient rows outside 0..T-1 are never written.

The guide is held for 8 rows between its computation and its output, so the 12-row guide ring has 4 rows spare.

Line gap
~~~~~~~~

The stats of tile column C - 1 need the padded tile column C, whose site in partition 3 is column W + 3.
From that broadcast word the last coefficient of the row is written 33 advances later: the column products and sums, the window sums and N and M take 13 advances with the shared multipliers, the divide 16 (4 x NUM_DIVIDERS for the iterative dividers, 16 stages for the pipelined one) and d and the write slot the rest.
The partition's bank schedule leaves the bank of that write no free slot in the next row (see *Banks*), so the write must land before the next broadcast row starts.
The gap must therefore cover 4 + 33 = 37 advances beyond the last column.
We use G = 64, which leaves 27 advances of margin and keeps W + G a multiple of 4.
The bench asserts that the last coefficient write of each line lands before the line's gap ends, for each allowed NUM_DIVIDERS.

Units
-----

Top
~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``dmsc_seq``
     - input FIFO of 4 entries, frame and line counters, tuser and tlast checks, line gaps and padding, advance register and gate enables
   * - ``dmsc_gain``
     - gain multiply with saturation, ahead of the raw line buffers
   * - ``dmsc_linebuf``
     - raw ring of 4 rows in two macros and guide ring of 12 rows in six macros
   * - ``dmsc_guide``
     - the 5x5 kernel with the edge rules
   * - ``dmsc_bcast``
     - the broadcast launch registers
   * - ``dmsc_merge``
     - the output word and a 3-entry skid buffer ahead of ``m_axis``
   * - ``dmsc_csr``
     - register file on ``reg_clk``
   * - ``dmsc_cfg_cdc``
     - transfer of the applied set to ``clk``, pending and active sets, status crossing
   * - wrappers
     - ``dmsc_sram_1024x64``, ``dmsc_sram_2048x64``, ``dmsc_clock_gate``, ``dmsc_sync``, ``dmsc_reset_sync``

Each line-buffer macro (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) holds two 2048-sample rows as 512 words of four samples.
Every access has a fixed slot in each group of 4 clocks, counted by the column phase x mod 4 of the sample entering the gain stage.

.. list-table::
   :header-rows: 1

   * - phase
     - raw macros (slots 2m and 2m + 1 in macro m)
     - guide macros (slot r mod 12 in macro slot / 2)
   * - 0
     - write of the incoming word to macro (y mod 4) / 2
     - write of guide row r
   * - 1
     - free
     - read of guide row r - 8
   * - 2
     - read of the even slots
     - free
   * - 3
     - read of the odd slots
     - free

Word g of a raw row is read in phases 2 and 3 of its group and written 5 advances later, so the write always follows the read it replaces.
A raw macro takes up to three accesses per group, two row reads and the write of the incoming row, which follows the read of the row it replaces at the same word.
A guide macro takes at most two.
During the 10 padding rows the raw ring is not written, so the slot of row y >= H still holds row y - 4, which is exactly the bottom-edge fill.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``dmsc_part_stats``
     - column and window sums of the live band against the bank's two previous tile rows, N and M
   * - ``dmsc_part_div``
     - NUM_DIVIDERS dividers taken in turn by tile column
   * - ``dmsc_part_coef``
     - d at the window centre and the coefficient write
   * - ``dmsc_part_bank``
     - two ``dmsc_sram_2048x64`` banks and their slot schedule
   * - ``dmsc_part_interp``
     - bilinear interpolation of a and d and the output for four bands every clock

``NUM_DIVIDERS`` is a default in the partition's package and is never overridden at an instance.
It may be 4 (radix 2, 16 clocks a quotient), 2 (radix 4, 8 clocks) or 1 (one pipelined divider).
The live band needs a quotient every 4 clocks, so each of N dividers has 4N clocks for a quotient.
The bench asserts that no divider is given a task while busy.

Size
~~~~

The requirements estimate 18,000 cells per partition and 12,000 of the top's own.
We set ``NUM_DIVIDERS`` to the value that comes nearest 18,000, counting cells of the synthesized netlist without buffers and ties.

.. list-table::
   :header-rows: 1

   * - level
     - NUM_DIVIDERS 4
     - NUM_DIVIDERS 2
     - NUM_DIVIDERS 1
     - estimate
   * - partition
     - 24,163
     - 24,704
     - 27,796
     - 18,000
   * - top, own logic
     - 12,001
     -
     -
     - 12,000

The counts for four dividers and the top come from the flow's synthesis of the frozen RTL, and those for two and one divider from the same RTL one revision earlier, before the recoding vectors of the gain and statistics were widened by one bit.

``NUM_DIVIDERS`` is 4.
The partition stays 34% above the estimate with every allowed value, because its multipliers alone take about 12,000 cells in this library (a 17 x 16 product costs about 2,000 cells).
The interpolation needs four such products on every advance, one per band, and the statistics already share their multipliers over the 4 advances of a group.
Nothing was cut or added to reach a size.
The counts move by about 200 cells between runs of the synthesis script.

Banks
~~~~~

Each bank word is 64 bits.
Per band and tile column there are two words, Ws with (I, G) of two tile rows and Wc with (a, d) of two tile rows, both indexed by tile row parity.

.. list-table::
   :header-rows: 1

   * - word
     - bits 15..0
     - bits 31..16
     - bits 47..32
     - bits 63..48
   * - Ws
     - I, even row
     - G, even row
     - I, odd row
     - G, odd row

A Wc word holds a of the even row in bits 12..0, d of the even row in bits 31..13, a of the odd row in bits 44..32 and d of the odd row in bits 63..45.

Per 4 clocks a partition needs one Ws read and one masked Ws write for the live band, one masked Wc write for a new coefficient and four Wc reads for the output.
The Ws and Wc words of a band are split across the banks so that neither bank needs more than four accesses in a group:

.. list-table::
   :header-rows: 1

   * - bank
     - holds
     - live band in {0, 1}
     - live band in {2, 3}
   * - A
     - Ws of row phases 0, 1, Wc of row phases 2, 3
     - Ws read and write, Wc reads 2, 3 (4 of 4)
     - Wc write, Wc reads 2, 3 (3 of 4)
   * - B
     - Ws of row phases 2, 3, Wc of row phases 0, 1
     - Wc write, Wc reads 0, 1 (3 of 4)
     - Ws read and write, Wc reads 0, 1 (4 of 4)

The address holds the word kind (0 for Ws, 1 for Wc) in bit 10, bit 0 of the row phase in bit 9 and the tile column in bits 8..0.
Slots are counted by the position of the word in its group at the partition's input register, slot 0 being the live sample, and each access is made one advance later.

.. list-table::
   :header-rows: 1

   * - slot
     - bank holding Ws of the live band
     - other bank
   * - 0
     - Ws read, column c
     - idle
   * - 1
     - masked Ws write of the live row
     - Wc write, when a coefficient is due
   * - 2
     - Wc read of column c, bank A band 2, bank B band 0
     - same
   * - 3
     - Wc read of column c, bank A band 3, bank B band 1
     - same

Group c reads the coefficients of column c, and the pixels of the group use them one group later, which keeps the reads of pixels x < q out of the previous line's gap.
The coefficient of a window is written 33 advances after its live sample with four or one dividers (25 with two).
The Ws write of tile row t+1 replaces row t-1 in the same word and must follow its read.
No bank access is made for a tile column at or beyond C.

Bank outputs go straight into registers placed against the macro's pin edge with no logic between, because the 2048-word read takes up to 9.76 ns at the slow corner with derating.

Configuration
-------------

Register sets
~~~~~~~~~~~~~

There are four copies of the configuration, the register-side set, the transfer register, the pending set and the active set.
A set is the sixteen gains, lambda, the frame width and height and the enable.

* Register writes land in the register-side set on ``reg_clk``.
* Writing APPLY copies the register-side set into the transfer register, sets its valid flag and starts a transfer.
  ``reg_rst_n`` clears the valid flag but not the transfer register.
  ``req`` rises on the ``reg_clk`` edge after the copy, behind a flag that only ``reg_rst_n`` clears asynchronously.
  A register reset that asserts just before the copying edge can reach part of the register-side set first, and the flag then keeps ``req`` low, because the reset synchronizer holds the reset over the next edge.
* A four-phase handshake (``req`` from the register side, ``ack`` from the core, each side starting only when it sees the other's signal low) moves the transfer register into the pending set on ``clk``.
  The register side's synchronizer of ``ack`` resets to 1, so after a register reset no transfer starts before the core's ``ack`` has been seen low.
  The core captures the transfer register only after it has synchronized ``req``, and the transfer register does not change until the handshake is over.
  The core's ``ack`` and its synchronizer of ``req`` also reset to 1, so after a core reset the core first waits to see ``req`` low, and a request raised before the core reset is never captured.
  ``req`` has no asynchronous reset, so no reset opens the transfer register's clock gate while a transfer is in flight.
  It drops on the first ``reg_clk`` edge of a register reset, where the synchronizer of ``ack`` reads 1, and on the first edge that sees the core in reset.
  The ``req`` of the STATUS handshake rises one edge after its mask is held, behind a flag of its own, and it and the mark of a started clear drop in the same way.
* The core copies the pending set into the active set in one clock whenever the sequencer has no frame in progress, including the clock of the advance that takes a frame's first sample.
  So a frame always runs on one complete set, old or new, and a frame start never waits for the register domain.
  A later apply that arrives before the pending set became active replaces it.

The core side of the handshake, the pending and active sets and the ``clk`` reset synchronizer are on the ungated clock.

Apply while a transfer is in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An APPLY write that arrives while the previous handshake has not finished is held.
Its ``csr_ack`` is delayed until the handshake has returned to idle, then the set is copied and the new transfer starts.
Every acknowledged apply therefore reaches the pending set, unless a later apply replaces it first.
While the register side sees the core in reset an APPLY write is acknowledged at once.
It copies the set and sets the valid flag, and the transfer follows as the replay when the core leaves reset, so the port can never hang.

Enable
~~~~~~

The enable is part of the set.
While the active enable is 0 the sequencer starts no frame and ``s_axis_tready`` is low.
Because no frame is in progress, a later set with enable 1 becomes active as soon as it is pending, and the engine accepts samples again.
A set with enable 0 applied during a frame takes effect when that frame has ended, so a frame is never cut short by the enable.

Resets
------

Both resets assert asynchronously and release synchronously through ``dmsc_reset_sync`` in their own domain.
``rst_n`` resets the core on ``clk`` and ``reg_rst_n`` the register domain on ``reg_clk``.
A pulse of one period of its own clock gives either reset its full effect, and the register side sees every such core reset.
In ``test_mode`` the reset synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - core on ``clk``
     - register domain on ``reg_clk``
   * - ``rst_n`` alone
     - pipeline, FIFO and skid buffer emptied, ``s_axis_tready`` and ``m_axis_tvalid`` low, sequencer idle, pending and active sets at their defaults, status flags cleared, the ``ack`` of both handshakes high
     - register set kept; the register side sees the core in reset through its own synchronized view of ``rst_n``, drops its ``req`` and ends any transfer; once it sees the core out of reset it sends the last applied set again if the valid flag is set
   * - ``reg_rst_n`` alone
     - active and pending sets kept, pixels keep flowing; a transfer in flight is either complete in the pending set or not captured at all
     - register set at its defaults, valid flag cleared, ``req`` low, ``csr_ack`` low while in reset; the status flags live on the core side and are kept

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low from the assertion of ``rst_n`` until the first clock after the synchronized release, and ``csr_ack`` stays low while the register domain is in reset.
A request held on a port across the release is served normally once the logic is out of reset.

A frame whose first sample is taken in the first clocks after a core reset runs on the defaults, because the replay takes several ``reg_clk`` cycles to arrive.
The replayed set becomes active at the end of that frame.
After a register reset followed by a core reset the valid flag is clear, so the core keeps its defaults until the next apply.
At power-up both resets end before any apply, so no uninitialized transfer register is ever sent.

The SRAM contents are not reset.
No output depends on memory written before the current frame, because every weighted read follows a write of the same frame, rows above the frame are substituted, and the raw ring's fill rows are written in the same frame.

Input errors
------------

The sequencer takes the line length from W and the frame length from H, and keeps every output frame complete with W x H beats and correct ``tuser`` and ``tlast``.

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
     - status bit
   * - samples with ``tuser`` low while no frame is in progress
     - taken and discarded
     - DROPPED
   * - ``tuser`` on a sample inside a frame
     - the sample is not taken; the rest of the current frame is filled with zero samples, the frame is padded and ended, and the held sample starts the next frame
     - SOF_EARLY
   * - ``tlast`` high on a sample that is not the W-th of its line, or low on the W-th
     - data taken by count, the line ends after W samples
     - EOL_ERR
   * - enable changed by apply during a frame
     - takes effect when the frame has ended
     - none

Status bits are sticky flags on the core side, set by the events above and cleared by a core reset or by writing 1 to STATUS.
The register side reads them through synchronizers.
A write to STATUS sends the mask to the core in a four-phase handshake of its own and is acknowledged once the core has cleared those bits, so a read after the write never returns a cleared bit as set.
While the register side sees the core in reset the write is acknowledged at once.

Clocks, test and power
----------------------

``clk`` enters at the north edge centre and is distributed from the centre of the band, equidistant to the four partitions.
``reg_clk`` serves only ``dmsc_csr`` and the register side of ``dmsc_cfg_cdc``.

The root clock gates (``dmsc_clock_gate`` on ``sg13g2_slgcp_1``) are one for the top's pipeline and one at the clock input of each partition, all enabled by the registered advance.
Behind the roots, registers that load once per group or on an enable get a gate of their own instead of a hold multiplexer, which in this library costs three NAND2 cells a bit.
That gives 16 gates in a partition and 42 in the top, among them one per skid buffer entry enabled by its write, and gates on the register set, the transfer register and the pending and active sets, enabled by their loads.
The gates of the register and configuration sets also open during reset, so that the defaults load without a clock edge from a stopped gate.
With the engine idle only the sequencer and input FIFO, the skid buffer control, the handshake logic of ``dmsc_cfg_cdc``, the reset synchronizers and the register domain's control are clocked.
The partitions' insertion delay, root gate plus internal tree, is balanced in the top's clock tree against the broadcast launch registers.

Scan is full.
Each partition has four chains, the top three ``clk`` chains and one ``reg_clk`` chain, 20 chains in all, each in one clock domain.
Chains 0 to 15 run through the partitions, 16 to 18 through the top's ``clk`` flops, and 19 through its ``reg_clk`` flops, so the ports of chain 19 are timed against ``reg_clk`` and the others against ``clk``.
In ``test_mode`` the reset synchronizers are bypassed and the clock gates are opened by ``scan_en``.
No chain ends on a synchronizer's first stage.
The SRAM wrappers force the memory enable low while ``scan_en`` is high.

The idle target is at most 15% of full-load standard-cell power with clocks running and no pixels.
With the root gates closed only the always-clocked logic listed above switches.

Partition port budgets
----------------------

Every partition input except ``rst_n`` comes from a register in the centre of the top's band (broadcast launch registers, the advance register and the active set), and ``px_data`` goes to the merge registers at the band's east end.
The top's share of those paths is the launch register's clock-to-output and up to about 2 mm of buffered wire.
We give the top 7.0 ns of the 11.428 ns period and the partition the rest less 0.34 ns of uncertainty, about 4.1 ns, which holds the input register's setup and the route from the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - max (ns)
     - min (ns)
   * - ``advance``, ``bc_*``, ``band_col``, ``cfg_lambda``
     - input
     - 7.0
     - 0.2
   * - ``px_data``
     - output
     - 7.0
     - 0.0

All are counted from the mean clock arrival at the partition's registers.
The minimum input delay is the launch register's fastest clock-to-output, since the top's tree balances the partition's insertion against the launch registers.

Floorplan
---------

The die is a horizontal band between two rows of partitions.
Partitions are placed ``u_part0`` R0 (north-west), ``u_part1`` MY (north-east), ``u_part2`` MX (south-west) and ``u_part3`` R180 (south-east), so each has its pin edge on the band and its broadcast and output pins at its end nearest the die's vertical centre line.
The two 40 um channels between the partitions of a row are plain, with supply straps and repeaters only.

The centre of the band, under both pairs of partition pin windows, is free of macros: 882.56 um between the line buffers' halos and the band's full depth.
It holds the input pipeline, gain, guide, register file, configuration transfer, broadcast launch registers, merge and the clock roots.
The eight line buffers stand in pairs towards the band's ends, in two back-to-back rows with a 10 um seam, the north row flipped.
The south row holds, from west to east, ``g_guide[0]``, ``g_raw[0]``, ``g_raw[1]`` and ``g_guide[1]``, so that the raw buffers stand next to the centre; the north row holds ``g_guide[2]`` to ``g_guide[5]``.
Each row's pins face a logic channel along the partitions.
Each buffer's wrapper logic (write registers, read capture and lane select) is placed in the stretch of channel in front of its pair: registers on a buffer pin in front of that pin, the other wrapper cells at the centre of their connections in the pair.
Tie inputs share a tie cell within 25 um, up to 8 loads.
The pixel input comes in at the west edge along the seam and the output leaves at the east edge over the east pairs, both on Metal5 between the line buffers' Metal5 straps, each port with a buffer fixed at the centre's edge level with its pin.

Inside a partition the two banks sit side by side along the outer edge, pins facing a logic strip along the pin edge, with a logic column beside them.
The bank output registers sit in the strip against the banks.

The sizes follow from the placed cell area, and both outlines are whole numbers of 3.78 um rows.
Each partition is 2020.32 x 997.92 um (264 rows, with 262 rows of core between one row kept at each edge).
Its width is 4,209 tracks of 0.48 um, so the mirrored copies keep their pins on the top's tracks.
Its height is the most rows that still hold at least 52.0% of the partition's free area: on release 1.1's placement (512,058 um2 of cells) 264 rows gave 52.35% and 265 rows 51.95%.
Utilization rises as rows are taken out, so the rule is applied again on each final placement and can only lower the row count.
The banks sit along the outer edge and leave a logic strip of 353 um at the pin edge.
The partition's 201 signal pins stand at least four tracks apart, so they spread over the whole pin window (x = 1616.5 to 2000.5 um in the R0 copy), and each port's buffer, with an input's diode beside it, is fixed in the three rows next to its pin.

The die is 4080.48 x 2778.30 um (735 rows, aspect 1.47, 11,336,798 um2), two partitions and a 39.84 um plain channel wide, and two partitions and a 207-row (782.46 um) band high.
A row that abuts a partition would put its supply rail on the partition's edge, over the partition's Metal2 pins and inside its Metal1 obstruction, so the row on each side of the band next to the partitions is left out: no cells, no rail.
These two halo rows count as halo in the utilization measure.
Between them the band holds 10 channel rows (37.80 um) on the south side, where the raw buffers' read capture is, the two 336.46 um line buffer rows with the seam and the two 10 um halos on the channel sides (186 rows), and 9 channel rows (34.02 um) on the north side.
The die area goal (at most 11,400,000 um2) is met with 63,202 um2 to spare.
Up to release 1.1 the partitions were 1011.1 um high (267.48 rows), so their inner edges fell mid-row and the band lost most of a row at each edge; the 739 rows that the goal then allowed left the north channel 7 rows, and it did not route (run ``dmsc_top_place_5``).

The top is fed at both ends of its TopMetal2 straps, which are spaced from the die's south edge, so the supply sources of its sign-off follow the die's height and are written from its final database before each sign-off.

Each logic channel lies between a row of line buffers' pin edge halo and the partitions that the row faces, over the row's x-extent.
Its depth is set by the nets that cross its busiest vertical cut through a line buffer.
A net is counted at a cut when it has pins (of cells, macros, partitions or ports) on both sides of it and its pins' bounding box overlaps the channel's height.
This counts nets that could cross the band elsewhere too, so no further reserve is kept.
The horizontal tracks of Metal3 and Metal5 at their 0.42 um pitch, across the channel's placeable rows and the 10 um halo, must be at least that count (Metal1 carries the rails), and the minimum depth is the fewest whole rows that give as many tracks as nets.
On the placement of ``dmsc_top_route_9`` (flow of d47aeea) the busiest cut carries 194 nets in the south channel (x = 1520.7 um) against 226 tracks of its 10 rows, and 131 in the north channel (x = 3115.4 um) against 190 tracks of its 8 rows.
The wrapper logic fills 62% of each south stretch (1578.72 x 37.80 um) and 67% of each north one (1578.72 x 30.40 um).
213 nets join the south side of the band (south channel, south partitions and ports) to the north side; they cross in the centre on Metal2 and Metal4, about 3,680 vertical tracks of 0.48 um over its 882.56 um, or over the line buffers on TopMetal1.

Utilization is the placed cell area over the core less the macros, the union of their halos clipped to the core, the plain channels and, at the top, the two halo rows, so that a halo shared by two macros counts once.
It is taken on each level's final placement, the placement stage's database after repair and legalization, and must lie at or above the level's target and at most 2 points above it.
On the release 1.2 run (``dmsc_part_route_11`` and ``dmsc_top_route_13``, commit 134a8ee) the top holds 50.42% (460,876 um2 of cells in 914,082 um2 free) and the partition 54.00% (528,243 um2 of cells in 978,151 um2 of free area), 0.004 points over its band.
The partition's 0.6 ns repair slew added about 16,000 um2 to release 1.1's cells, and with that area the most rows that hold 52.0% would be 268, past the 266 rows that the die area goal allows, so the cell area has to come down for both rules to hold.

Known deviations
----------------

* The guide of rows 0 and 1 gives some bands double or zero weight (see *Guide*).
