RTL change: write registers beside each line buffer, and interleaved lanes
==========================================================================

Cause
-----

The top's die area goal leaves a band of 771.22 um, and at that depth the logic channels along the
line buffers are 8 and 9 rows deep. With the line buffers in the middle of the band, finding R18 of
the review table counts about 293 nets at one cut of the south channel beside the second buffer,
on about 236 Metal3 and Metal5 tracks. Two kinds of line-buffer traffic made up most of them:

- The write words ``raw_wdata`` and ``guide_wdata`` (64 bits, with their lane registers) were single
  registers that fed both rows of buffers, so 64 data nets ran along the channels to every buffer of
  their ring, and crossed the band to reach the other row.
- A word held its four 16-bit lanes side by side (lane l in bits 16l to 16l + 15). The macros'
  data pins run in bit order along their pin edge, 11.24 um apart, so the four candidates of each
  lane select bit lie up to 607 um apart (``A_DOUT[b]`` to ``A_DOUT[b + 48]``), and the select
  pulled all 64 bits of each word along the channel.

The first global route of the new floorplan (``dmsc_top_place_4``, attempt 1) confirmed the second
kind: its overflow lay over the west pairs, which hold both raw buffers, on the raw words
``even_word`` and ``odd_word`` and their read clocks (runs/dmsc_top_place_4.rst).

Change
------

- Each macro has its own write registers (``g_raw_write[m]`` and ``g_guide_write[m]``: three lane
  registers and the word register, each behind its own clock gate). They load only in the rows
  that their macro takes (``raw_write_slot[1]`` and ``guide_position.guide_slot[3:1]``), so five of
  six guide copies stay still in each row. Only the 16-bit sample (``gained`` or ``guide``) runs out
  to each channel.
- A word holds lane l of bit b at bit 4b + l, on both writes (``interleave``) and reads (``lane_of``
  in ``dmsc_linebuf``, and ``dmsc_guide_lane``). Each lane select bit then reads four neighbouring
  pins, and only 16 bits a word leave the channel.

Addresses, enables and the write strobe stay single registers in the centre. The storage order
inside a macro is not visible at any port.

Checks
------

Run on the RTL with this change and the registered frame-size compares (runs/rtl_fix_tready.rst),
and the netlist synthesized from it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff --only bench``
     - 14 of 14 items pass, ``pixels_per_cycle`` 1, ``frame_overhead_cycles`` 90,752
   * - ``signoff --only coverage``
     - 5 of 5 items pass
   * - ``signoff --only mutants``
     - pass, 28 of 30 of all and 18 of 20 of control mutants caught (27 and 18 at commit 812fd8b)
   * - ``signoff --only equiv``
     - 6 of 6 items pass, RTL against the synthesized netlist
   * - synthesis
     - 13,057 logic cells and 5,154 flops (12,240 and 4,475 before), since six guide and two raw
       write words now stand where one of each stood

The gate simulation and the other checks on a netlist run with the next routed top.
