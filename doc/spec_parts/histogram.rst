Clip histograms
---------------

Each of the four channels has its own histogram of the samples it delivers at P1 (u_clip_histogram0 to u_clip_histogram3, channel N is the sub-converter of lane N). A histogram holds 256 counts of 32 bits in a two-port SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist behind histogram_ram), where port A reads and port B writes. The bin of a sample s is the top eight bits of its offset-binary form, {~s[9], s[8:2]}, so bin 0 holds the samples -512 to -509 and bin 255 the samples 508 to 511. These two bins count the clipping of the converter. A count saturates at 2^32 - 1 and stays there until the histogram is cleared. Samples are counted while CONTROL.histogram_enable is 1.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - core_clk_m and core_rst_sync_n
   * - scan_en
     - in
     - 1
     - test enable of the capture clock gate
   * - enable
     - in
     - 1
     - CONTROL.histogram_enable
   * - sample_valid
     - in
     - 1
     - P1 valid for this channel (p1_valid and the pair that carries the channel)
   * - sample
     - in
     - 10
     - P1 sample of the channel, signed
   * - clear_request
     - in
     - 1
     - one-cycle pulse from a write of 1 to HISTOGRAM_CLEAR bit N
   * - clear_busy
     - out
     - 1
     - clear sweep in progress, read back through HISTOGRAM_CLEAR bit N
   * - read_request
     - in
     - 1
     - one-cycle pulse, table read of bin read_bin
   * - read_bin
     - in
     - 8
     - bin of the table read, held until read_ack
   * - read_ack
     - out
     - 1
     - one-cycle pulse, read_data is valid in the same cycle
   * - read_data
     - out
     - 32
     - count of the bin, registered

Update pipeline
~~~~~~~~~~~~~~~

An update is a read, modify and write of one count in three stages. The macro registers its output, and its clock-to-output at the slow corner is 5.3 ns of the 7.5 ns period, so DOUT goes straight into a register at the pins and the increment happens one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - H0
     - The bin of the P1 sample is presented to port A, and the macro reads it at the end of the cycle.
   * - H1
     - DOUT is registered at the pins. The register is clocked through a clock gate whose enable is the port A read of the cycle before, so nothing sits between DOUT and its D input.
   * - H2
     - The count is selected (forwarded or read), incremented with saturation and written through port B at the end of the cycle.

Each histogram sees one sample per group, so its updates are at least two cycles apart. A bin can still be in flight twice, because a clear write can come between two updates. Two cases need the count of an earlier operation on the same bin:

- The operation one ahead writes at the end of the current H1 cycle of the later one, after that one's read.
- The operation two ahead writes on the same edge at which the later one reads. The macro does not resolve a read and a write of one address on the same edge.

Both writes are kept in a two-deep history of port B writes (address and data), and the address compare is made in H1 and registered. In H2 the count is taken from the newer matching write, then the older, and only then from the captured DOUT. The operation one ahead of an update is always a clear, because updates are at least two cycles apart. An update that matches the newer write therefore writes 1, and only the older write and DOUT go through the increment. The result is the same as if every operation had been applied to the table in the order in which it entered H0.

Table reads
~~~~~~~~~~~

A table read (APB address 0x1000 + 0x400 N + 4 b) takes port A in a cycle in which no update enters H0. An update never waits. Because updates are at least two cycles apart, a read is issued in the cycle of read_request or in the next one. If port B writes the same bin on the edge of the read, the written count is forwarded into the read data. read_ack follows the issue cycle by three cycles, so it comes three or four cycles after read_request.

The count returned includes every operation that entered H0 two or more cycles before the read was issued, since their writes come at or before the edge of the read. An update that entered one cycle before the read is not included and appears in the next read.

Clear
~~~~~

A write of 1 to HISTOGRAM_CLEAR bit N sends clear_request to histogram N. The histogram then enters one write of zero into H0 in every cycle without an update, for bins 0 to 255 in turn. A clear write uses no port A read, so a table read can go with it. It runs through H1 and H2 like an update and takes part in the same address compare, so an update of a bin that enters after the bin's zero counts from zero, and an update that entered before is overwritten. The count of an update in flight is therefore never written back over a cleared bin. The sweep takes 256 to 512 cycles, 3.8 us at most. clear_busy is 1 from the cycle after clear_request until the zero of bin 255 has been written. A new clear_request during a sweep restarts it at bin 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Table read and update in the same cycle
     - The update takes port A, and the read is issued one cycle later.
   * - Table read of a bin that port B writes on the same edge
     - The read returns the written count.
   * - Table read of a bin with an update one cycle ahead of it
     - The read returns the count without that update.
   * - Two updates of one bin in flight
     - Both count.
   * - Update and the clear write of its bin
     - They apply in the order in which they entered H0. After a sweep every bin holds the number of its updates that entered after its zero.
   * - Table read during a clear
     - The read returns the count at the time of the read, zero for bins already cleared and the running count for the others.
   * - clear_request during a clear
     - The sweep restarts at bin 0.
   * - Update with histogram_enable at 0
     - Not counted. Clears and table reads work as usual.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - Register
     - Access
     - Reset
     - Fields
   * - HISTOGRAM_CLEAR (0x060)
     - W, RO
     - 0
     - 3:0 writing 1 to bit N clears histogram N, writing 0 has no effect. Reading gives clear_busy of histogram N in bit N, and 31:4 read as zero.
   * - HISTOGRAM N (0x1000 + 0x400 N + 4 b)
     - RO
     - none
     - 31:0 count of bin b. The SRAM is not cleared by reset, so software clears a histogram before its first use.

Verification
~~~~~~~~~~~~

The reference model (model/clip_histogram.py) is stepped once per core cycle with the values at the ports and gives the count returned by every table read, the cycle of its read_ack and the final table. The testbench must check:

- every table read against the model, with random samples, half of them on a few bins, so that the same bin is often two operations apart;
- clear sweeps during clipping traffic, where every bin must read exactly its count after the sweep;
- table reads that meet an update in the same cycle and reads of a bin that port B writes on the same edge;
- saturation at 2^32 - 1, which a simulation can only reach by preloading a bin in the SRAM model;
- clear_busy from clear_request to the end of the sweep, and that updates stop with histogram_enable at 0.
