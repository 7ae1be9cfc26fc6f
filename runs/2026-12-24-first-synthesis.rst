First synthesis and the canceller count
=======================================

The first synthesis of the complete RTL (Yosys with read_slang, generic mapping with ABC to the IHP
SG13G2 typical library, CANCELLERS = 2) gave 67,192 cells with 7,304 flip-flops, about twice the
block's planned 32,000 instances. Synthesizing each unit alone showed where the excess was.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Change
   * - cw_canceller (each)
     - 14,267
     - 4,628
     - sign-reference correlator, octant table shared by sine and cosine, block-floating regenerator
   * - spectrum_monitor
     - 17,209
     - 5,694
     - 9-bit input, 8 x 8 Booth products, 10-bit log power code, sequential peak search
   * - power_loops
     - 11,412
     - 2,453
     - one sequencer around a shared adder, narrow meters, clock-gated banks
   * - lane_front_end (each), lane_aligner, apb_bridge, register_file
     - 291, 1,464, 237, 1,292
     - unchanged
     -

The cancellers' cancellation depth fell from about 70 dB to 55 to 72 dB at the tone and the
broadband spur floor from -58 dB to -39 dB relative to the tone. The monitor's table now resolves about 50 dB
below the strongest tone. The specification's canceller and monitor sections give the figures.

ORFS synthesis of the reduced RTL (ABC_AREA = 1, REMOVE_ABC_BUFFERS = 1, slow corner), commit 9d68808:

.. code-block:: text

   logic cells, buffers and ties aside     32508
   logic cell area                        485775 um2
   flops                                    4613
   buffers left by abc                      9052
   macros                                      6 (484043 um2)

With one canceller of about 4,600 cells the count would be about 27,900, and with three about
37,100, so CANCELLERS = 2 comes nearest 32,000 and stays. The core derived from this synthesis at 56%
utilization with scan flops is 1,619.52 x 1,156.68 um.

Not run: the canceller and monitor reductions were checked against their own bit-exact models in
unit harnesses, not yet by the top-level testbench at the time of this record.
