Lane front end and aligner
--------------------------

Each lane has its own front end (``lane_front_end``, instances ``u_lane_front_end0`` to
``u_lane_front_end3``) on its recovered clock. It holds a 16-entry elastic buffer whose write
side runs on ``lane_clk_m[N]``. The read side of all four buffers belongs to the aligner
(``lane_aligner``, instance ``u_lane_aligner``) on the core clock. The aligner hunts for the
multiframe marker on every lane, then releases one aligned group of four words at a time into
its release register, which is cycle R of the core pipeline.

Buffer entries are 11 bits wide, the marker flag above the 10-bit sample
(``{lane_somf, lane_data[15:6]}``). Bits 5:0 of the lane word are not stored.

Ports
~~~~~

.. list-table:: lane_front_end
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - lane_clk
     - in
     - 1
     -
     - lane clock after its clock mux
   * - lane_rst_n
     - in
     - 1
     - async
     - ``lane_rst_sync_n[N]``, from lane_rst_nN and core_rst_n through the lane's reset synchronizer
   * - storage_rst_n
     - in
     - 1
     - async
     - core_rst_n through a reset synchronizer on the lane clock, clears the buffer entries only
   * - lane_data
     - in
     - 16
     - lane_clk
     - lane word, sample in bits 15:6
   * - lane_somf
     - in
     - 1
     - lane_clk
     - word holds the first sample of a multiframe
   * - scan_en
     - in
     - 1
     -
     - test enable of the entry clock gates
   * - rd_ptr_gray
     - in
     - 5
     - core_clk
     - Gray read pointer from the aligner
   * - wr_ptr_gray
     - out
     - 5
     - lane_clk
     - Gray write pointer, straight from its register
   * - storage_word
     - out
     - 16 x 11
     - lane_clk
     - buffer entries, read by the aligner
   * - overflow
     - out
     - 1
     - lane_clk
     - sticky until the lane's reset

.. list-table:: lane_aligner
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - clk, rst_n, scan_en
     - in
     - 1 each
     - core_clk_m, core_rst_sync_n, test enable (unused)
   * - wr_ptr_gray
     - in
     - 4 x 5
     - write pointers of the four lanes
   * - storage_word
     - in
     - 4 x 16 x 11
     - buffer entries of the four lanes
   * - overflow
     - in
     - 4
     - lane overflow flags, synchronized inside
   * - lane_in_reset_core
     - in
     - 4
     - lane reset seen in the core domain
   * - resync_request
     - in
     - 1
     - one-cycle pulse from CONTROL.resync
   * - rd_ptr_gray
     - out
     - 4 x 5
     - Gray read pointers, straight from their registers
   * - rel_valid, rel_pair
     - out
     - 1 each
     - release register holds pair 0 (lanes 0 and 1) or pair 1 (lanes 2 and 3)
   * - rel_sample0, rel_sample1
     - out
     - 10 each
     - signed samples of channels 2 x rel_pair and 2 x rel_pair + 1
   * - rel_first
     - out
     - 1
     - pair 0 of the first group after a completed hunt
   * - rel_marker
     - out
     - 1
     - both pairs of a group whose words carry the multiframe marker
   * - aligned
     - out
     - 1
     - STATUS bit 0
   * - lanes_present
     - out
     - 4
     - STATUS bits 7:4, lane N not in reset
   * - lane_overflow
     - out
     - 4
     - STATUS bits 11:8, synchronized lane overflow flags
   * - resync_count
     - out
     - 16
     - STATUS bits 31:16, completed hunts since core reset, wrapping
   * - alignment_error
     - out
     - 1
     - event for ERRORS bit 0
   * - window_closed
     - out
     - 1
     - event for ERRORS bit 1
   * - overflow_error
     - out
     - 4
     - events for ERRORS bits 7:4

The event outputs are combinational and high for one cycle. The register file registers them.

Elastic buffer
~~~~~~~~~~~~~~

The lane's input register takes the sample and the marker at every lane clock edge. From the
second edge after the lane's reset synchronizer releases, every edge writes the input register
into the entry addressed by the low four bits of the write pointer and advances the pointer.
Each entry has its own clock gate, enabled when the write pointer selects it. The write pointer
is kept in binary and in Gray code. The Gray register drives ``wr_ptr_gray`` with no logic in
between.

In the core, each bit of each write pointer passes its own ``sync_2ff``. The synchronized Gray
value is decoded to binary and registered once more before it is used. The aligner reads entry
``rd[3:0]`` of a lane only while the fill ``wr - rd`` (5-bit difference of the registered write
pointer and the read pointer) is at least 1. An entry is therefore read at least two core cycles
after it was written, and it is not written again before the lane has written 16 more words.

The read pointer returns to the lane through one ``sync_2ff`` per bit. The lane uses it only to
detect overflow. When the lane writes while its view of the fill is 16 or more, ``overflow`` is
set and stays set until the lane is reset. The lane's view of the read pointer is late, so this
check errs on the side of reporting.

Hunt
~~~~

The hunt pairs the markers of one multiframe on all four lanes. Each lane discards words until
the word at its head carries the marker, and then holds it. When all four lanes hold a marker
the hunt is complete, ``resync_count`` is incremented and the aligner starts releasing groups.

The first lane to hold a marker opens a window of eight words. If a holding lane reaches a fill
of 9 (its marker and eight later words) while another lane still holds none, the window closes.
Every holding lane then discards its marker, ``window_closed`` is raised and the hunt goes on.
The eight words cover six words of lane-to-lane skew and two of synchronizer and lane clock
phase uncertainty. The hunt does not depend on where the multiframe stands when it starts. A
hunt that starts after the leading lane's marker has been discarded but before the lagging
lane's marker has arrived ends in a closed window, and the next multiframe is paired. This is
the fix for finding DR-1 of the design review.

The multiframe must be longer than 16 words. Marker m + 1 of any lane is then written at least
11 words after marker m of every other lane, so it can never fall inside a window opened by
marker m. An offset of a whole multiframe between two lanes also cannot be held in a 16-word
buffer.

Release
~~~~~~~

Once the hunt is complete, a group is released when every lane has a fill of at least 1 and the
release register does not hold pair 0. The group's four words are taken together and every read
pointer advances by one. Cycle R shows pair 0 (lanes 0 and 1), cycle R + 1 shows pair 1 (lanes 2
and 3) and the next group can follow at R + 2. Groups arrive at 50 MHz, one every 2.67 core
cycles on average, so the release register never limits the rate. The first group after each
hunt carries ``rel_first`` with its pair 0.

Every group is checked before release. Its four marker flags must be all set or all clear. A
group that fails is not released. ``alignment_error`` is raised and the hunt starts again with
the words at the heads of the lanes.

Resync and overflow
~~~~~~~~~~~~~~~~~~~

A write of 1 to CONTROL.resync gives a one-cycle ``resync_request``. While groups are being
released, the aligner restarts the hunt in the next cycle. A group already in the release
register still shows its pair 1. During a hunt, or while a lane is absent, the request has no
effect, because a hunt is already pending. A request after a hunt has completed but before its
first group is released starts a new hunt, which finds the same markers and completes at once,
so no group is lost and ``resync_count`` counts both hunts.

A lane overflows when the core sees a fill above 16 or when the lane's synchronized overflow
flag rises. Either raises ``overflow_error`` for that lane and restarts the hunt, which discards
words until the fill is small again. Only the rising edge of the lane's flag counts, and the flag
itself is shown live in STATUS until the lane is reset.

Lane reset
~~~~~~~~~~

Both sides of a lane buffer are cleared by a lane reset. The write side (input register, write
pointer, read pointer synchronizer and overflow flag) is cleared asynchronously through
``lane_rst_sync_n[N]``. The core side is never cleared asynchronously by a lane reset, because
it feeds running core logic. The top synchronizes lane_rst_nN into the core domain with two
flops, which gives ``lane_in_reset_core[N]``. In every cycle in which it is set, the aligner
treats lane N as absent and, at the end of the cycle, clears the lane's read pointer, its Gray
register and its registered write pointer.

The write pointer jumps to zero in front of the core's synchronizer when the lane reset
asserts, and the synchronizer may capture a mixture of old and new bits. That value reaches the
aligner through two synchronizer flops and the decode register, three edges in all, while the
reset indication takes two. Even when the synchronizer takes the indication one edge later than
the pointer, the indication is in place in the cycle in which the mixed pointer first appears,
so the mixture is never used.

The buffer entries are cleared only by the core reset (``storage_rst_n``). Words that were in
the buffer when the lane reset asserted are still intact, and groups that the aligner releases
before it sees the reset carry genuine words. The lane was absent while in reset, so no word
from before the reset is released after it. This reset scheme is the fix for finding DR-3 of the
design review.

While the core sees any lane absent, the aligner releases nothing and every present lane
discards all its words, which keeps the other buffers from overflowing. A group already in the
release register completes. When the core sees the last lane return, the hunt starts again for
all four lanes. Words still in the synchronizers at that moment are kept and paired by marker.

Core reset
~~~~~~~~~~

The core reset clears the aligner, the release register (a pending pair 1 is lost with the rest
of the pipeline), every buffer entry through ``storage_rst_n`` and every lane's write side
through its reset synchronizer, whose input is lane_rst_nN AND core_rst_n. The core sees every
lane as in reset until two core cycles after its own reset ends, so both pointers of every lane
start from zero and the hunt starts with empty buffers.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Set by
   * - lane_rst_n0 to lane_rst_n3
     - 40 ns
     - core-side clear of the lane's read pointer before the lane leaves reset
   * - core_rst_n
     - 60 ns
     - APB request handshake (see the APB bridge section)

A lane reset must be long enough for the core to see it and to return a read pointer of zero
before the lane's write side leaves reset. The core's two-flop synchronizer needs the pulse to
cover two core clock edges to be sure of taking it (15 ns). The indication then appears one edge
later, the read pointer and its Gray register are cleared one edge after that, and the Gray bits
need up to 5 ns to reach the lane's synchronizer. That is 4 x 7.5 + 5 = 35 ns, which is rounded
up to two lane clock periods, 40 ns. The lane's read pointer synchronizer is held in reset for
that time, so it never takes the jump of the read pointer to zero.

The core reset clears everything in this section asynchronously and needs no length of its own.
Its minimum is set by the APB bridge.
