=======================
POLONAISE-AGC interface
=======================

Ports
=====

Input delays are given as the window in which an input may change, measured from the rising edge of its clock at the port. Output delays are the time the receiver needs before the next rising edge. Every input is driven by sg13g2_buf_4 and every output carries 10 fF unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 10 7 23 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Timing budget
     - Description
   * - lane_clk0 to lane_clk3
     - in
     - 1
     -
     - west
     - 20 ns, insertion at most 2.7 ns, skew 0.5 ns
     - recovered clock of lane N, one frequency for all four lanes at unknown phase
   * - lane_rst_n0 to lane_rst_n3
     - in
     - 1
     - async
     - west
     - minimum length in the Resets chapter of the specification
     - reset of lane N, active low
   * - lane_data0 to lane_data3
     - in
     - 16
     - lane_clkN
     - west
     - may change from 0 ns to 8.0 ns after the edge
     - sample of sub-converter N in bits 15:6, two's complement, bits 5:0 ignored
   * - lane_somf0 to lane_somf3
     - in
     - 1
     - lane_clkN
     - west
     - as lane_dataN
     - the word holds the first sample of a multiframe
   * - core_clk
     - in
     - 1
     -
     - north
     - 7.5 ns, insertion at most 2.7 ns, skew 0.6 ns
     - core clock
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - minimum length in the Resets chapter of the specification
     - core reset, active low, also resets the lane side of every lane
   * - out_data0, out_data1
     - out
     - 12
     - core_clk
     - east
     - output delay 3.4 ns, hold 0 ns
     - output pair, two's complement, out_data0 is the earlier sample
   * - out_valid
     - out
     - 1
     - core_clk
     - east
     - output delay 3.4 ns, hold 0 ns
     - out_data0 and out_data1 hold a pair
   * - rf_gain_code
     - out
     - 8
     - core_clk
     - east
     - output delay 4.1 ns, hold 0 ns, 20 fF
     - RF gain level to the tuner, changes on a core_clk edge
   * - pclk
     - in
     - 1
     -
     - north
     - 25 ns
     - APB clock
   * - presetn
     - in
     - 1
     - async
     - north
     - minimum length in the Resets chapter of the specification
     - APB reset, active low
   * - paddr
     - in
     - 13
     - pclk
     - north
     - may change from 0 ns to 12.5 ns after the edge
     - byte address, bits 1:0 ignored
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - north
     - as paddr
     - APB3 control
   * - pwdata
     - in
     - 32
     - pclk
     - north
     - as paddr
     - write data
   * - prdata
     - out
     - 32
     - pclk
     - north
     - output delay 11.0 ns, hold 0 ns
     - read data, valid with pready
   * - pready, pslverr
     - out
     - 1
     - pclk
     - north
     - output delay 11.0 ns, hold 0 ns
     - end of the access phase, error response
   * - scan_clk
     - in
     - 1
     -
     - south
     - 40 ns
     - test clock, replaces all six functional clocks when scan_mode is high
   * - scan_mode
     - in
     - 1
     -
     - south
     - held low in functional mode
     - selects scan_clk and forces the reset synchronizers inactive
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - 40 % of the shift period in
     - shift enable, held low in functional mode
   * - scan_in
     - in
     - 8
     - scan_clk
     - south
     - 40 % of the shift period in
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - south
     - 40 % of the shift period out
     - scan chain outputs

Register map
============

Registers are 32 bits wide at byte addresses on APB, and address bits 1:0 are ignored. An access outside the map, a write to a read-only register or to a table, and an access to the registers of a canceller k with k not less than CANCELLERS end with pslverr, prdata zero and no effect. Bits that are not listed read as zero and ignore writes. Apart from the first access after a reset, a register access takes 7 or 8 pclk cycles including the setup phase, and a table read at most 11. A configuration write takes effect at the core clock edge after the core starts the access.

.. list-table::
   :header-rows: 1
   :widths: 13 17 8 13 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504F_4C41
     - 31:0 identification
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_000F
     - 0 agc_enable, 1 canceller_enable, 2 monitor_enable, 3 histogram_enable, 4 rf_manual, 5 hold_swap, 8 resync (writing 1 sends one resync pulse, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - 0 aligned (groups are being released), 7:4 lanes_present (lane N not in reset as seen by the core), 11:8 lane_overflow (live, cleared only by that lane's reset), 31:16 resync_count (completed hunts since core reset, wrapping)
   * - 0x00C
     - ERRORS
     - W1C
     - 0
     - 0 alignment error (a group whose marker flags differ), 1 hunt window closed, 7:4 overflow of lane N in bit 4 + N
   * - 0x010
     - AGC_CONFIG
     - RW
     - 0x000B_0238
     - 3:0 block exponent B (used as 6 below 6 and as 10 above 10, and read back as written), 7:4 ratio loop shift (k_c = field + 1), 11:8 level loop shift (k_l = field + 1), 23:16 ratio limit in 1/64 octave of amplitude, 31:24 manual level (signed, 1/64 octave of amplitude). A shift field of 0 is used as 1 and one above 11 as 11, and both shift fields are read back as written.
   * - 0x014
     - AGC_TARGET
     - RW
     - 0x0000_0100
     - 15:0 target mean square of sat(round(e, 6), 8) per channel
   * - 0x018
     - RF_CONFIG
     - RW
     - 0x0400_2080
     - 7:0 manual RF code, 15:8 hysteresis in 1/64 octave of power, 31:16 RF target mean square of sat(round(x, 2), 8) per channel
   * - 0x01C
     - RF_STATUS
     - RO
     - 0x0000_0080
     - 7:0 rf_gain_code
   * - 0x020
     - TILT
     - RW
     - 0
     - 11:0 t, two's complement, tilt coefficient t/2048
   * - 0x030 + 4c
     - CHANNEL_GAIN c
     - RO
     - 0x0000_0400
     - 11:0 applied gain of channel c, unity 1024
   * - 0x040 + 4c
     - CHANNEL_POWER c
     - RO
     - 0
     - 14:0 mean square E_c of the error signal of channel c over the last complete block
   * - 0x050
     - CANCEL_CONFIG
     - RW
     - 0x0000_0035
     - 3:0 step_shift, LMS step 2\ :sup:`-s` with s = max(step_shift, 5), 7:4 freq_shift, frequency loop gain 2\ :sup:`-F` with F = max(freq_shift, s - 2)
   * - 0x054
     - MONITOR_CONFIG
     - RW
     - 0x0100_0000
     - 1:0 averaging exponent A (2\ :sup:`A` dwells per bin, taken at the first pair of bin 0), 31:8 threshold (a bin qualifies when its code exceeds the code of 4 x threshold, taken at the start of the peak search)
   * - 0x058
     - MONITOR_STATUS
     - RO
     - 0
     - 15:0 sweep_count (swaps since reset, wrapping), 16 active_table (table being written)
   * - 0x060
     - HISTOGRAM_CLEAR
     - W, RO
     - 0
     - 3:0 writing 1 to bit N clears histogram N and writing 0 has no effect, reading gives the clear busy flag of histogram N
   * - 0x080 + 16k
     - CANCELLER k FREQ
     - RO
     - 0
     - 23:0 NCO frequency word of canceller k in cycles per sample x 2\ :sup:`24`
   * - 0x084 + 16k
     - CANCELLER k WEIGHT
     - RO
     - 0
     - 31:16 w_I >>> 9, 15:0 w_Q >>> 9
   * - 0x088 + 16k
     - CANCELLER k STATUS
     - RO
     - 0
     - 0 assigned, 15:8 peak bin
   * - 0x400 + 4b
     - SPECTRUM
     - RO
     - none
     - 9:5 exponent and 4:0 mantissa of the power code of bin b in the completed table (a larger code never means a smaller power), 31:10 zero. No data until the first swap (sweep_count 0), since reset does not clear the tables.
   * - 0x1000 + 0x400N + 4b
     - HISTOGRAM N
     - RO
     - none
     - 31:0 count of bin b of channel N, saturating at 2\ :sup:`32` - 1. Reset does not clear the SRAM, so a histogram is cleared before its first use.

A write to CONTROL always writes bits 5:0 as well, so a resync is requested by writing the current enables together with bit 8. The new CONTROL value and the resync pulse both take effect, the pulse one cycle after the write. ERRORS bits are set by their events and cleared by writing 1, and an event in the cycle of the clear leaves the bit set.

Requests that meet
==================

This section gives the outcome wherever two requests can reach one address or resource in the same cycle or overlap in time. The register file serves one access at a time, and the bridge never has more than one outstanding, so two APB accesses never meet.

Table reads against table updates
---------------------------------

A spectrum table read reaches only the completed table, and the monitor writes only the active table, so a read and a table write never meet on one SRAM. The read takes the SRAM port in the cycle of its request, and read data returns four cycles later. A peak search read in the same cycle waits one cycle, and both get the table content.

A histogram read takes port A of its SRAM in a cycle in which no update enters the pipeline. An update never waits, and the updates of one histogram are at least two cycles apart, so the read is issued in the cycle of its request or in the next one, and its data returns three cycles after issue. The count returned includes every operation that entered the pipeline two or more cycles before the read was issued, among them a write of the same bin on the edge of the read, which is forwarded. An update that entered one cycle before the read is not included and appears in the next read.

Histogram update against read and clear
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two updates of one bin in flight
     - both count
   * - update and the clear write of its bin
     - applied in the order in which they entered the pipeline, so after a clear every bin holds the number of its updates that entered after its zero
   * - read during a clear
     - zero for bins already cleared and the running count for the others
   * - clear request during a clear
     - the sweep restarts at bin 0
   * - update with histogram_enable at 0
     - not counted, while clears and reads work as usual

A clear takes 256 to 512 cycles (3.8 us at most), and HISTOGRAM_CLEAR bit N reads 1 from the cycle after the request until the zero of bin 255 has been written.

Monitor swap against readback
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - read in the cycle of a swap
     - returns the table that was complete in the cycle of the request, which is the older sweep
   * - reads across a swap, hold_swap at 0
     - reads after the swap edge return the new sweep, so the readback mixes two sweeps. sweep_count read before and after shows it, and the readback is repeated.
   * - sweep end with hold_swap at 1
     - no swap, the monitor stops accepting pairs and drops the dwell it had started, and the completed table stays as it was. The swap happens on the first edge with hold_swap at 0, and the next sweep starts at bin 0.
   * - hold_swap set in the middle of a sweep
     - no effect until the sweep ends

To read one sweep whole, software sets hold_swap, reads sweep_count, reads the table, reads sweep_count again and repeats the table read if the two counts differ.

Resync against traffic
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - resync while groups are released
     - a group already in the release register still shows its pair 1, and the hunt starts in the next cycle
   * - resync during a hunt or while a lane is absent
     - no effect, because a hunt is already pending
   * - resync after a hunt has completed, before its first group is released
     - a new hunt starts, finds the same markers and completes at once, so no group is lost and resync_count counts both hunts
   * - pairs between release and output
     - leave with the fixed latency, and out_valid stays low from the last of them until the first group of the new alignment
   * - first group of the new alignment
     - carries the first flag. The tilt equalizer takes zero as its previous sample, every canceller clears its weights, the monitor starts a new dwell at the same bin and keeps the dwells already averaged for it, and the power loops drop their pending update and start counting blocks again with their loop state kept.

A write of TILT changes the arithmetic from the pair that reaches P3 in the next cycle, which may split a group, so TILT is changed with the stream stopped or one transitional pair is accepted.

Resets against transfers in flight
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Reset
     - Transfer in flight
     - Outcome
   * - core_rst_n
     - APB access in the setup phase, waiting, or outstanding
     - completes in its next pclk cycle with pslverr and prdata zero, and no request toggles. Any effect of a write already executed is cleared by the reset.
   * - core_rst_n
     - APB table read whose data was already taken by the bridge
     - pslverr, because the bridge checks the core-reset flag again before driving pready
   * - core_rst_n
     - first APB access after the reset ends
     - an access whose setup phase begins within three pclk cycles of the reset's end may end with pslverr. A later one waits until the core has settled and completes normally.
   * - presetn
     - APB access not yet seen by the core
     - dropped and never executed
   * - presetn
     - APB access already started in the core
     - executed exactly once, with its answer dropped
   * - presetn
     - first APB access after the reset ends
     - waits with pready low until the core has settled, then completes normally
   * - lane_rst_nN
     - words in the buffer of lane N
     - the entries stay intact. Groups released before the core sees the reset carry genuine words, and no word from before the reset is released after it.
   * - lane_rst_nN
     - words in the other buffers
     - discarded while the core sees lane N absent. The hunt restarts for all lanes when the core sees the lane return, and words still in the synchronizers then are kept and paired by marker.
   * - lane_rst_nN
     - group in the release register
     - completes and leaves with the fixed latency
   * - core_rst_n
     - lane words and released pairs
     - every buffer and the pipeline are cleared, a pending pair 1 is lost, and the hunt starts with empty buffers
   * - core_rst_n
     - histogram updates, clear sweep, peak search, table reads
     - lost. The SRAMs are not cleared, and a word written on the edge at which the reset asserts may be left undefined, so software clears the histograms after a core reset before their counts are used. sweep_count restarts at 0, and the spectrum table is valid again after the first swap.
