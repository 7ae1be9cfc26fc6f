===========================
POLONAISE-AGC specification
===========================

Design
======

POLONAISE-AGC is the wideband digital AGC and CW interference canceller of one LNB feed in a satellite capture chip. The chip carries two of these blocks. Each block receives an 80 MHz band segment from an external four-way interleaved 10-bit ADC at 200 MS/s. Every sub-converter of the ADC sends its samples on its own 8b/10b lane, and the chip's lane receivers deliver them to the block as 16-bit words at 50 MHz on each lane's recovered clock, together with a start-of-multiframe flag.

The block aligns the four lanes into one 200 MS/s stream, matches the sub-converter gains, drives an 8-bit RF gain code to the tuner, removes a tilt across the band, cancels the strongest CW interferers and delivers two 12-bit samples per core cycle with a valid to the chip's channelizer. Configuration and table readback use APB3. It is hardened flat in IHP SG13G2 as one level named polonaise_agc, which is also the name of the top module and of the sign-off configuration.

Data flow
---------

Each lane front end registers its lane's words on the lane clock and writes them into a 16-entry elastic buffer. The aligner in the core domain reads the four buffers, hunts for the multiframe markers, and from then on releases one aligned group of four samples per lane word, one sample from each lane. A group is processed as two pairs on two consecutive core cycles, pair 0 (lanes 0 and 1) and then pair 1 (lanes 2 and 3), so the stream order is x[4k], x[4k+1], x[4k+2], x[4k+3].

Every pair passes the histogram and power taps, the two channel gain multipliers, the tilt equalizer and the output adder, where the regenerated tones of the CW cancellers are subtracted, and is then rounded to 12 bits. The cancellers and the AGC loops take the error signal after the adder. The swept spectrum monitor watches the signal after the tilt equalizer and assigns each canceller the frequency of a strong tone. The register file sits in the core domain and is reached from pclk through the APB bridge.

Unit list
---------

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 40

   * - Unit
     - Instances
     - Clock
     - Function
   * - lane_front_end
     - u_lane_front_end0 to u_lane_front_end3
     - lane_clkN
     - input register, 16-entry elastic buffer, Gray write pointer, overflow flag
   * - lane_aligner
     - u_lane_aligner
     - core_clk
     - read pointers, windowed marker hunt, group release, marker check, alignment status
   * - clip_histogram
     - u_clip_histogram0 to u_clip_histogram3
     - core_clk
     - 256-bin histogram of one sub-converter in a two-port SRAM, read-modify-write with forwarding, clear, readback
   * - power_loops
     - u_power_loops
     - core_clk
     - block power per channel, common level loop, channel ratios, RF gain loop
   * - channel_gain
     - u_channel_gain
     - core_clk
     - two 10 x 12 bit multipliers, one per sample of the pair
   * - tilt_equalizer
     - u_tilt_equalizer
     - core_clk
     - y[n] = g[n] + t g[n-1] for both samples of the pair
   * - cw_canceller
     - u_cw_canceller[k], k < CANCELLERS
     - core_clk
     - NCO, correlator, LMS weight update, frequency loop, tone regenerator
   * - spectrum_monitor
     - u_spectrum_monitor
     - core_clk
     - swept NCO and windowed dwell, double-buffered power table, peak search and assignment
   * - output_combiner
     - u_output_combiner
     - core_clk
     - output adder, rounding and saturation to 12 bits, output registers
   * - apb_bridge
     - u_apb_bridge
     - pclk, core_clk
     - APB3 slave with wait states, toggle handshake to the core
   * - register_file
     - u_register_file
     - core_clk
     - configuration and status registers, routing of table reads

The number of cancellers is the package parameter CANCELLERS in polonaise_pkg. It is planned at 2, every unit elaborates for 1 to 3, and the value is fixed after the first synthesis. A canceller was planned at about 4,000 cells and is about 7,700 since the changes after freeze (see Outline), and the throughput does not depend on the count.

Every cell that is not plain logic sits behind a wrapper: spectrum_ram and histogram_ram for the SRAMs, clock_gate, clock_mux, sync_2ff and reset_sync.

Sizes and margins
=================

Elastic buffer depth
--------------------

The four lanes share one frequency at unknown phase and may be skewed by up to six words. The core sees a lane's write pointer through two synchronizer flops and one more register, and the lane sees the read pointer through two flops, so each side's view of the other may be two words old. The hunt window is therefore 8 words (six of skew and two of synchronizer uncertainty). The deepest a buffer gets is in a lane that holds its marker for the whole window.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Words
   * - held marker at the head of the buffer
     - 1
   * - hunt window (6 skew + 2 synchronizer)
     - 8
   * - words written while the core sees the write pointer late (two synchronizer stages and one register)
     - 3
   * - leading lane at the close of the window
     - 12
   * - read pointer seen late by the lane (two lane edges)
     - 2
   * - fill seen by the lane's overflow check
     - 14
   * - depth, next power of two
     - 16

The depth of 16 leaves two words before a correct hunt can raise an overflow. The pointers are 5 bits (4 address bits and a wrap bit) in binary and Gray. The protocol model confirms the sum of 12 for the leading lane, and at its reduced size it shows that a buffer of only the window and the marker loses words.

Multiframe length
-----------------

The multiframe must be longer than the 16-word buffer, so that no buffer can hold two markers of one lane and a hunt cannot pair markers of different multiframes. The design assumes a multiframe of 32 words per lane, the length that the reference vectors of the datapath use, and the testbench sends the same. A lane skewed by up to six words shows its marker within 8 words of the first lane, while its own previous or next marker is at least 32 - 6 = 26 words away from the first lane's marker and can never fall inside the window. The shortest multiframe that keeps this property with the 16-word buffer is 17 words, for which the distance is 11 words.

Pipeline and latency
--------------------

Cycle R is the core cycle in which the aligner loads a group into its release register. Every stage ends in a register, and nothing between release and output can stall or buffer, so the latency is the same after every resync.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Stage
     - Pair 0 ends
     - Work
   * - R
     - R
     - release register loaded (lane_aligner)
   * - P1
     - R+1
     - pair select, histogram bins, raw power taps
   * - P2, P3
     - R+3
     - channel gain multiply, round and saturate to 14 bits
   * - P4, P5
     - R+5
     - tilt multiply, add, round and saturate to 14 bits
   * - P6
     - R+6
     - output adder, e = y minus the sum of the regenerated tones
   * - P7
     - R+7
     - round and saturate to 12 bits into out_data0, out_data1 and out_valid

Pair 0 leaves at R+7 and pair 1 at R+8. The limit is 10 cycles, so two cycles are spare. An assertion in the RTL checks, from the first reset on, that every valid at P1 reaches out_valid exactly six cycles later.

The canceller loop runs from the P6 register through C1 to C5 and back into the P6 register, six register stages against the limit of seven.

Throughput and busy ratio
-------------------------

Groups arrive at the lane word rate of 50 MHz. Every group takes two core cycles, so the core is busy 2 x 50 = 100 M cycles/s of the 133.3 M cycles/s available, three cycles in four. Two samples leave per busy cycle, which gives 200 MS/s. The 7.5 ns period is the requirement's 133 MHz rounded to the PLL's 133.3 MHz, which makes the ratio exactly 3/4.

Stage budget
------------

At the slow corner (1.08 V, 125 C) a register-to-register stage has the following room for logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - core_clk period
     - 7.50
   * - setup uncertainty
     - -0.22
   * - clock to Q of a scan flop at light load
     - -0.45
   * - setup of the capture flop
     - -0.25
   * - 5 % derate on the remaining path
     - -0.31
   * - logic and wire
     - 6.27

About 6.3 ns is left. A multiplier wider than 10 x 10 bits does not fit in it, so the 10 x 12 channel gain, the tilt multiply and the canceller products each take two stages. The trial synthesis of the datapath units reaches 5.58 ns on its longest stage (P3 to P4) without wire load, as listed in the Core datapath section.

SRAM read budget
----------------

The SRAM Liberty models of the kit give a clock-to-output of 5.1 ns for the single-port and 5.3 ns for the two-port macro at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Two-port (ns)
     - Single-port (ns)
   * - core_clk period
     - 7.50
     - 7.50
   * - SRAM clock to DOUT
     - -5.30
     - -5.10
   * - setup uncertainty
     - -0.22
     - -0.22
   * - setup of the capture flop
     - -0.25
     - -0.25
   * - 5 % derate on the read path
     - -0.27
     - -0.26
   * - left for the wire from DOUT
     - 1.46
     - 1.67

The margin is needed for the DOUT wire and the clock skew, so every DOUT is registered at the macro pins with no logic in between. Each SRAM clock pin is placed early within the skew window, and that advance adds to the margin. The load on DOUT must stay near the characterized 0.064 pF, which is why the capture registers sit next to the pins.

Loop settings
-------------

The loop figures below are derived in the sections on the power loops, the CW canceller and the spectrum monitor, and are collected here with their arithmetic.

.. list-table:: Power loops
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Value
     - Derivation
   * - block length
     - 256 groups, 5.12 us
     - 2\ :sup:`B` groups with B = 8, at the 50 MHz group rate
   * - loop delay
     - two blocks
     - an update computed from block n acts from the first pair of block n + 2
   * - level loop gain
     - 0.17 to 0.35 per block
     - g = 2 s / 2\ :sup:`k`, k = 3, slope s of the logarithm 0.69 to 1.39
   * - level settling, 10 dB to 0.5 dB
     - 12 blocks, 61 us
     - slowest root 0.78, against the limit of 200 us
   * - ratio loop gain
     - 0.065 to 0.13 per block
     - g = 1.5 s / 2\ :sup:`k`, k = 4
   * - ratio clamp
     - +-11 units, +-1.03 dB
     - 11 x 6.02 / 64 dB of amplitude
   * - tuner gain law
     - 0.5 dB per code step
     - a power error of err units is err x 3.01 / 64 dB, and the step round(3 err, 5) turns it into 0.5 dB codes
   * - RF hysteresis
     - 32 units, 1.5 dB
     - RF_CONFIG reset 0x20
   * - model settling after a 10 dB step
     - 58.7 to 74.1 us
     - reference model with the tuner in the loop, against 200 us

.. list-table:: CW canceller
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Value
     - Derivation
   * - LMS step
     - 2\ :sup:`-5` = 0.031
     - stability limit 0.056 for three cancellers 4 bins apart at the worst place found with a seven-cycle loop, so 1/32 leaves a margin of 1.80, and 0.055 and 1.76 with 3.02 bins between the cancellers. With the lead weights of release 1.0 the limit was 0.062, so 1/16 was at the limit and 1/32 left a margin of 1.97
   * - weight loop time constant
     - 52 pairs, 0.52 us
     - mu = 0.610 x 2\ :sup:`-5` per pair at 100 M pairs/s
   * - frequency loop gain
     - 0.147 to 0.196 per round
     - 2\ :sup:`-F` b dot / 41,722 with F = 3, where the band factor b and the normalized dot give b dot from 3 x 2\ :sup:`14` to 2\ :sup:`16`
   * - frequency loop time constant
     - 5.9 to 8.0 us
     - rounds of 128 pairs (1.28 us), 11 to 15 times the weight loop
   * - frequency settling from half a bin
     - 33 to 44 us
     - first correction about 3 us after assignment, then 5.1 time constants to an error below 100 units (1.2 kHz)
   * - cancellation depth
     - 55.8 to 72.1 dB, 55.7 to 72.0 dB in release 1.0
     - bit-exact model, worst tone of four runs, one to three tones a quarter or half a bin off, 60 to 150 us after assignment

.. list-table:: Spectrum monitor
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Value
     - Derivation
   * - bin spacing
     - 390.625 kHz
     - 200 MS/s / 512
   * - dwell
     - 2.56 us
     - 256 pairs = 512 samples at 100 M pairs/s, Hann weighted
   * - averaging
     - 1 to 8 dwells
     - 2\ :sup:`A`, A = 0 to 3
   * - sweep time
     - 655.36 us to 5.24 ms
     - 256 bins x 2\ :sup:`A` x 2.56 us
   * - table code
     - 10 bits, 0.094 dB per step
     - 32 log\ :sub:`2` of the power, 5 mantissa bits per octave of 3.01 dB, within 0.26 dB, spanning 31 octaves (93 dB)
   * - assignment spacing
     - peak bins at least 4 apart, or 3 apart with start words at least 3.75 bins apart
     - three bins excluded on either side of each assigned tone's peak bin, a peak three bins away only when the start words lie less than 3.75 bins apart, so tones four bins apart at half-bin offsets are both assigned. Releases 1.0 and 1.1 assigned peak bins at least four apart

Outline
-------

The outline is a 1.4:1 rectangle whose core holds the standard cells, scan flops included, and the six SRAMs at 56 % utilization. It was fixed at RTL freeze and never grows. The plan estimated it as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Count and size
     - Area (mm\ :sup:`2`)
   * - registers as scan flops
     - 4,700 x 69 um\ :sup:`2`
     - 0.324
   * - other cells
     - 24,000 x 11 um\ :sup:`2`
     - 0.264
   * - standard cells
     -
     - 0.59
   * - histogram SRAMs
     - 4 x 702.83 x 136.97 um
     - 0.385
   * - spectrum SRAMs
     - 2 x 416.64 x 118.78 um
     - 0.099
   * - SRAMs
     -
     - 0.484
   * - core at 56 %
     - (0.588 + 0.484) / 0.56
     - 1.91

At 1.4:1 the core is sqrt(1.91 / 1.4) = 1.17 mm high and 1.64 mm wide, so the estimate is 1,640 x 1,170 um.

The freeze netlist has 4,647 flops and 0.5645 mm\ :sup:`2` of standard cells after scan replacement, so by the same rule the frozen core is 1,619.52 x 1,156.68 um (1.873 mm\ :sup:`2`) inside a die of 1,639.68 x 1,179.36 um. The Outline section of the floorplan gives the derivation.

The plan of about 32,000 logic cells was low by a quarter. The present netlist has 39,923 logic cells (buffers and ties aside), 4,966 of them flops, and 0.646 mm\ :sup:`2` of standard cells after scan replacement, which fills 60.3 % of the frozen core. Nearly all of the difference lies in the cancellers. A canceller was planned at about 4,000 cells and mapped to 4,713 at freeze. The multiplying correlator, the lead weights and the alignment of the frequency loop's sums, all added after freeze (see the CW canceller section), bring it to 7,688 cells in a synthesis of the unit alone, and in the block's synthesis the two cancellers took the netlist from 32,708 to 39,923 cells. The rest of the block, at about 24,500 cells, is within 3 % of its plan. The corrected plan is therefore about 40,000 logic cells with two cancellers of about 7,700 cells each. By the rule above such a netlist would have asked for a core of 2.02 mm\ :sup:`2` at 56 %. The outline stays frozen, and the layout carries the higher utilization (see the Outline section of the floorplan).

Units
=====

.. include:: spec_parts/front_end.rst

.. include:: spec_parts/datapath.rst

.. include:: spec_parts/power_loops.rst

.. include:: spec_parts/cw_canceller.rst

.. include:: spec_parts/monitor.rst

.. include:: spec_parts/histogram.rst

.. include:: spec_parts/apb.rst

Resets
======

Every domain has its own active-low reset, asserted asynchronously and released through a two-flop reset synchronizer on its own clock. The synchronizers are forced inactive when scan_mode is high. A domain in reset accepts no transfer, and a reset of one domain alone leaves the others running.

.. list-table::
   :header-rows: 1
   :widths: 12 30 44 14

   * - Reset
     - Clears
     - Other domains see
     - Minimum length
   * - core_rst_n
     - every core-domain register, every buffer entry (storage_rst_n) and the write side of every lane through the AND in front of its reset synchronizer. Level and ratios return to 0, the channel gains to 1024 and rf_gain_code to 128. The SRAM contents are kept, except that a word written on the edge at which the reset asserts may be left undefined.
     - The pclk side sees p_core_in_reset at once and answers every new, waiting or outstanding access with pslverr and no request. After the reset the core copies the request for four cycles, and new accesses wait for its ready flag. Every lane starts again from empty pointers, and the core sees every lane as in reset until two cycles after its own release.
     - 60 ns
   * - lane_rst_nN
     - the write side of lane N (input register, write pointer, read pointer synchronizer, overflow flag). The buffer entries are kept.
     - The core sees lane_in_reset_core[N] after two core_clk edges. It treats the lane as absent, clears its read pointer and registered write pointer synchronously, releases nothing and lets every present lane discard its words. A group already in the release register completes. When the lane returns the hunt restarts for all four lanes.
     - 40 ns
   * - presetn
     - the pclk side of the bridge. An access in flight on APB is abandoned. The held address and data are not cleared. While presetn is asserted they load the bus at each pclk edge with psel high, and a new access can reach them only after the core has taken the one in flight.
     - The core sees p_reset_core after two core_clk edges and copies the synchronized request into its edge detector and acknowledge while it is set and for two cycles after. An access already started in the core completes once and its answer is dropped. The core and the lanes keep running.
     - 25 ns

The lengths are derived in the sections on the lane front end and the APB bridge. A lane reset must last until the core has seen it and returned a read pointer of zero (four core cycles and the 5 ns crossing bound, 35 ns, rounded up to two lane periods). presetn must be taken by the core's two-flop synchronizer (two core edges, 15 ns) and is rounded up to one pclk period. The core reset must outlast a request toggle that the pclk side can still send before it has registered the core-reset flag (two pclk periods and the crossing bound, 55 ns). The resets may be asserted and released in any order and at any time relative to each other and to the clocks.

Floorplan
=========

The floorplan follows the data flow. Lane data enters on the west edge, the output stream and the RF gain code leave on the east edge, APB is on the north edge and the scan ports are on the south edge. The lane front ends sit against the west edge in lane order, each with its core-side synchronizers within 150 um of its storage. The datapath runs west to east through the middle band, and the cancellers and the output combiner sit at the east edge beside the output pins. The figures below use the estimated core of 1,640 x 1,170 um.

Histogram channel
-----------------

The four two-port SRAMs form two rows of two along the south edge, centred. The lower row is mirrored (MX) so that its pins face north, and the upper row is not, so both rows face a channel of 140 um between them. The channel holds the four update pipelines, their DOUT capture registers, the hold delay cells of every SRAM input and the tie cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - channel between the rows
     - 140 um
   * - less two halos of 20 um
     - 100 um of rows (26 rows of 3.78 um)
   * - row span (2 x 702.83 um and a 60 um gap)
     - 1,465.66 um
   * - placeable area
     - about 146,600 um\ :sup:`2`
   * - update pipelines and hold delay cells
     - about 40,000 um\ :sup:`2`
   * - tie cells
     - about 7,800 um\ :sup:`2`
   * - density
     - about 33 %, within the target of about 35 %

The gap of 60 um between the macros of each row is more than the required 20 um. After the two halos it leaves a column 20 um wide that soft blockages keep free for the clock trunk and its buffers. The channel is therefore open at both ends and through the middle of each row. The stack is 414.17 um high and leaves 87 um on either side inside the core.

Spectrum SRAM corner
--------------------

The two single-port SRAMs sit side by side, 20 um apart, in the north-east corner against the north and east core edges, with their pins facing south and the monitor below them. The pair is 2 x 416.64 + 20 = 853.28 um wide and 118.78 um high, so in the estimated core it spans x = 786.72 um to 1,640 um and y = 1,051.22 um to 1,170 um. A placement against the middle of the core would end past the east edge, which is why the pair is anchored to the corner. core_clk and core_rst_n enter on the north edge from 80 um to 30 um west of the pair, which is near the middle of the edge, and the APB pins take the edge further west.

.. include:: spec_parts/floorplan.rst

Clocking
========

Clocks and tree targets
-----------------------

The block has six functional clocks and one test clock. The functional clocks are asynchronous to each other, and every crossing between them passes a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 44

   * - Clock
     - Period
     - Tree targets
     - Domain
   * - core_clk
     - 7.5 ns
     - insertion 2.4 ns, skew 0.6 ns
     - aligner, datapath, loops, cancellers, monitor, histograms, register file, core side of the bridge, all six SRAMs
   * - lane_clk0 to lane_clk3
     - 20 ns
     - insertion 2.4 ns, skew 0.5 ns
     - write side of one elastic buffer each
   * - pclk
     - 25 ns
     -
     - APB side of the bridge
   * - scan_clk
     - 40 ns
     -
     - every register in shift and capture, through the clock muxes

The insertion limit is 2.7 ns on core_clk and on each lane clock. The trees are built to 2.4 ns, which keeps 0.3 ns for the difference between the estimate and the routed tree. The core tree has the longest reach. From the north pin through the centre and round an end of the histogram channel to its 8 SRAM clock pins and about 400 registers is about 2.1 mm, estimated at 2.3 ns. Clock nets route on Metal3 to Metal5. The lane trees delay the input registers about 2.4 ns behind the lane_clkN port edge, so the lane input hold is timed from that edge and repaired with about 3 ns of delay at the lane inputs (see Lane input hold under Constraints).

Clock muxes
-----------

Each functional clock passes a clock_mux (one sg13g2_mux2_2) next to its tree root, which selects scan_clk when scan_mode is high. The instances are u_core_clk_mux, u_lane_clk_mux0 to u_lane_clk_mux3 and u_pclk_mux, and each tree is built from the mux output (core_clk_m, lane_clk_m[N], pclk_m). In scan mode one scan_clk edge therefore clocks all six trees, and the paths between functional domains become single-cycle paths in the capture cycle. Their hold is checked at both corners with the capture constraints and repaired, or the endpoint is masked in capture.

Reset synchronizers
-------------------

Every reset_sync asserts its output asynchronously and releases it after two rising edges of its own clock. Its output is forced inactive when scan_mode is high. A sync_2ff is a plain two-flop synchronizer with a reset value.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Signal
     - Clock
     - Source
   * - core_rst_sync_n
     - core_clk_m
     - reset_sync of core_rst_n
   * - lane_rst_sync_n[N]
     - lane_clk_m[N]
     - reset_sync of lane_rst_nN AND core_rst_n
   * - storage_rst_n of lane N
     - lane_clk_m[N]
     - reset_sync of core_rst_n, clears the buffer entries only
   * - p_rst_sync_n
     - pclk_m
     - reset_sync of presetn
   * - p_core_in_reset
     - pclk_m
     - reset_sync of core_rst_n, inverted
   * - lane_in_reset_core[N]
     - core_clk_m
     - sync_2ff of lane_rst_nN, reset by core_rst_sync_n to the value for in reset, inverted
   * - p_reset_core
     - core_clk_m
     - sync_2ff of presetn, inverted

Clock gates
-----------

Clock gates (sg13g2_slgcp_1 behind clock_gate) are instantiated in the RTL at every canceller, the monitor and its SRAM capture registers, the histogram capture registers, the configuration register banks, the held registers of the bridge and every elastic buffer entry. Their test enable is tied to scan_en, so every register is clocked during shift.

SRAM clocks
-----------

The core tree's root sits at the centre of the die, and its trunk reaches the histogram channel through the free columns between the macros. The SRAMs are fed by the same tree as the registers. Their clock pins are placed early within the 0.6 ns skew window, which helps both the 5.3 ns read path and the SRAM input hold of up to 1.03 ns at the slow corner and 0.40 ns at the fast corner. SRAM input setup is negative and has room. Every SRAM input still gets delay cells at its pin, and hold is repaired at both corners.

Constraints
===========

.. include:: spec_parts/constraints.rst

Clock tree, routing and ECO
===========================

.. include:: spec_parts/backend.rst

Verification plan
=================

.. include:: spec_parts/verification.rst

.. include:: spec_parts/protocol_model.rst
