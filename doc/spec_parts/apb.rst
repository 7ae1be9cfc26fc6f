APB bridge and register file
----------------------------

The APB3 slave (``apb_bridge``, instance ``u_apb_bridge``) runs on ``pclk_m`` and passes every
access to the register file (``register_file``, instance ``u_register_file``) on the core clock
through a toggle handshake. The bridge inserts wait states until the core has answered. The
pclk side holds the address, the write flag and the write data in registers that stay stable
while the request is outstanding, and the register file holds the read data until the next
access, so both cross as qualified data.

Ports
~~~~~

.. list-table:: apb_bridge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - pclk
     - in
     - 1
     -
     - ``pclk_m``
   * - p_rst_n
     - in
     - 1
     - async
     - ``p_rst_sync_n``
   * - p_core_in_reset
     - in
     - 1
     - async
     - inverse of reset_sync(pclk_m, core_rst_n)
   * - psel, penable, pwrite, paddr, pwdata
     - in
     - 1, 1, 1, 13, 32
     - pclk
     - APB inputs, paddr bits 1:0 and penable are not used
   * - prdata, pready, pslverr
     - out
     - 32, 1, 1
     - pclk
     - APB outputs, all registered
   * - clk, rst_n, scan_en
     - in
     - 1 each
     -
     - ``core_clk_m``, ``core_rst_sync_n``, test enable of the held-register clock gate
   * - p_reset_core
     - in
     - 1
     - core_clk
     - presetn through sync_2ff on the core clock, inverted
   * - access_request
     - out
     - 1
     - core_clk
     - one-cycle request to the register file
   * - access_write, access_address, access_write_data
     - out
     - 1, 11, 32
     - pclk
     - held registers, stable while a request is outstanding
   * - access_done, access_read_data, access_error
     - in
     - 1, 32, 1
     - core_clk
     - completion from the register file

The register file has the ports listed for it in the unit port lists. It adds parameters for
the reset values of the configuration registers and for the stored bits of AGC_CONFIG and
MONITOR_CONFIG, with the defaults given below.

Access
~~~~~~

An access is taken in the first pclk cycle in which psel is high and the bridge is idle, which
is normally the setup phase. In that cycle the held registers load paddr[12:2], pwrite and
pwdata through a clock gate. If the core is ready and the synchronized acknowledge equals the
request, the request toggles in the same cycle. Otherwise the bridge waits in the access phase
with pready low.

In the core the request passes a two-flop synchronizer and one more register. When it differs
from the previous request, the core sends ``access_request`` for one cycle. The register file
registers the held address and write flag on that request, so that the crossing bound covers only
the wires from the held registers and never the address decode or the read multiplexer. It decodes
in the next cycle, completes a register access one cycle after that and a table access when the
owning unit answers.
It then asserts ``access_done`` for one cycle with the read data and the error flag in
registers, and the core sets its acknowledge equal to the request it has served. The pclk side
synchronizes the acknowledge with two flops. When it equals the request, the bridge takes the
read data and the error flag and, one cycle later, drives pready, prdata and pslverr. With the
clocks of this design, and apart from the first access after a reset, a register access takes 7
or 8 pclk cycles including the setup phase, and a table read at most 11.

pslverr is set, and prdata is zero, for:

- an address outside the register map,
- a write to a read-only register or to a table,
- the canceller registers of a canceller k with k not less than CANCELLERS,
- any access while the core is in reset (see below).

Register file
~~~~~~~~~~~~~

The register file decodes byte address ``{access_address, 2'b00}``. Configuration writes take
effect at the core clock edge after ``access_request``. Each configuration register has its own
clock gate enabled by its write. Read-only words come from the units through the status inputs
and are sampled when the read is served. Table reads are forwarded: bin = address bits 9:2, the
spectrum table at 0x0400 to 0x07FC, histogram N at 0x1000 + 0x400 x N. The register file sends
one request pulse and waits for the unit's acknowledge.

.. list-table:: CONTROL (0x004, read and write)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 0
     - agc_enable
     - 1
     -
   * - 1
     - canceller_enable
     - 1
     -
   * - 2
     - monitor_enable
     - 1
     -
   * - 3
     - histogram_enable
     - 1
     -
   * - 4
     - rf_manual
     - 0
     -
   * - 5
     - hold_swap
     - 0
     -
   * - 8
     - resync
     - 0
     - writing 1 sends one resync pulse, reads 0
   * - others
     - reserved
     - 0
     - writes ignored, read 0

.. list-table:: STATUS (0x008, read only)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - aligned
     - groups are being released
   * - 7:4
     - lanes_present
     - lane N not in reset, as seen by the core
   * - 11:8
     - lane_overflow
     - lane N overflow flag, live, cleared only by that lane's reset
   * - 31:16
     - resync_count
     - completed hunts since core reset, wrapping
   * - others
     - reserved
     - read 0

.. list-table:: ERRORS (0x00C, write 1 to clear, reset 0)
   :header-rows: 1

   * - Bits
     - Field
     - Set by
   * - 0
     - alignment error
     - a group whose four marker flags differ
   * - 1
     - hunt window closed
     - a hunt window that closed before all lanes held a marker
   * - 7:4
     - lane overflow
     - an overflow of lane N (bit 4 + N)
   * - others
     - reserved
     - read 0

.. list-table:: Other stored registers
   :header-rows: 1

   * - Address
     - Register
     - Stored bits
     - Reset value
   * - 0x010
     - AGC_CONFIG
     - 31:16, 11:0
     - 0x000B_0238
   * - 0x014
     - AGC_TARGET
     - 31:0
     - 0x0000_0100
   * - 0x018
     - RF_CONFIG
     - 31:0
     - 0x0400_2080
   * - 0x020
     - TILT
     - 11:0
     - 0x0000_0000
   * - 0x050
     - CANCEL_CONFIG
     - 7:0, a step_shift below 5 is stored as 5
     - 0x0000_0035
   * - 0x054
     - MONITOR_CONFIG
     - 31:8, 1:0
     - 0x0100_0000

Bits that are not stored read 0. HISTOGRAM_CLEAR (0x060) sends a one-cycle clear pulse to every
histogram whose bit 3:0 is written with 1 and reads the four busy flags. ID, RF_STATUS,
CHANNEL_GAIN, CHANNEL_POWER, MONITOR_STATUS and the canceller registers are read only.

Colliding requests
~~~~~~~~~~~~~~~~~~

The register file serves one access at a time, and the bridge never has more than one
outstanding. Where an access meets other traffic, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - error event and a write of 1 to the same ERRORS bit in one cycle
     - the bit stays set
   * - CONTROL write with resync set
     - the new CONTROL value and the resync pulse both take effect, the pulse one cycle after the write
   * - resync pulse while groups are released
     - the group in the release register completes, the hunt starts in the next cycle
   * - resync pulse during a hunt or while a lane is absent
     - no effect
   * - resync pulse after a hunt has completed, before its first group is released
     - a new hunt, which completes at once (see Resync and overflow in the lane front end section)
   * - table read while the owning unit updates its table
     - ordered by the unit, as given in its own section
   * - HISTOGRAM_CLEAR written while a clear is running
     - the pulse is forwarded and the unit decides
   * - configuration write while the units run
     - the new value is used from the core clock edge after ``access_request``

Resets
~~~~~~

**presetn alone.** The pclk side is cleared at once and an access in flight on APB is abandoned.
presetn does not clear the held registers, because the core may be sampling them at the moment
presetn asserts. While it is asserted they load the bus at each pclk edge with psel high, and a
new access can reach them only after the core has taken the one in flight. The clearing of the
request can look like a new request to the core. The core sees presetn through two flops
(``p_reset_core``) and the request through three, so the reset is seen first. While
``p_reset_core`` is set and for two cycles after it falls, the core copies the synchronized
request into its edge detector and its acknowledge and starts nothing. An access that the core
had already started completes and a write takes effect, but its answer is dropped. The core
tells the pclk side that it has settled through a ready flag (one register, synchronized by two
flops in the pclk domain). An access after presetn waits with pready low until that flag is set
and the acknowledge equals the request.

**core_rst_n alone.** ``p_core_in_reset`` asserts at once and is registered once in the pclk
domain before use. From then on, an access that is new, waiting or outstanding completes in its
next cycle with pslverr and prdata zero, and no request toggles. The held registers are cleared
by the core reset. The read data register is cleared at once, so the bridge checks the flag once
more in the cycle between taking the read data and driving pready, and a read caught by a core
reset never returns cleared data without pslverr. After the core reset ends, the core copies the
request for four cycles (two for ``p_reset_core``, which reads as set while the core is in reset,
and two more), and the ready flag holds off new accesses until then.

**Both.** Each side behaves as above. An access in flight is abandoned or answered with pslverr,
and none is executed twice. Together these rules close finding DR-2 of the design review.

.. list-table:: Resets against an access in flight
   :header-rows: 1

   * - Reset
     - Access state
     - Outcome
   * - presetn
     - not yet seen by the core
     - dropped, never executed
   * - presetn
     - started in the core
     - executed once, answer dropped
   * - core_rst_n
     - not yet answered
     - pslverr, any effect cleared by the reset
   * - presetn
     - first access after the reset ends
     - waits until the core has settled, then completes normally
   * - core_rst_n
     - first access after the reset ends
     - may end with pslverr if its setup phase begins within three pclk cycles of the reset's end,
       otherwise as after presetn

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - presetn
     - 25 ns
   * - core_rst_n
     - 60 ns

presetn must be taken by the core's two-flop synchronizer, which needs two core clock edges
(15 ns). The copy window then covers the request toggle, which arrives no more than one cycle
after the indication. The minimum is rounded up to one pclk period.

The pclk side registers the core-reset flag once, so it can still toggle its request up to two
pclk periods after core_rst_n falls. That toggle must reach the core's request synchronizer
before the synchronizer leaves reset, so that the copy after reset takes it. Two pclk periods
and the 5 ns crossing bound give 55 ns, rounded up to 60 ns.
