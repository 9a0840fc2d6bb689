R001 trial synthesis
====================

The first synthesis of the full-size RTL at ``LANES = 8`` (``make synth``, slow corner, 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 32,660 (16 SRAMs, 32,644 standard cells)
   * - logic cells (without 1,438 buffers and 12 ties)
     - 31,194, against the plan's 31,000
   * - registers
     - 6,920
   * - standard-cell area
     - 579,534 um2, 59% of it in flip-flops

Decision: ``LANES`` stays 8.
The cell count lands within 1% of the plan, so there is no reason to cut the lanes, and the table keeps its eight direction bins.

The area decides the outline.
Scan flops add about 15 um2 for each of the 6,920 registers, so the placed design needs about 680,000 um2, well above the 533,000 um2 floor below which the macro columns and channels no longer fit at 52% and 1.2:1.
The channels therefore keep their planned widths or more.

The synthesis report's worst paths, with ideal clocks, no repair and a 5% margin on top of the derates::

    Endpoint u_peak.u_divider.remainder[11]$_DFFE_PP_/D, slack -0.6004
    Startpoint u_peak.u_divider.remainder[11]$_DFFE_PP_/CLK, rising edge of clk

The divider produced three quotient bits per cycle.
It has 64 cycles before the next drain can finish, so it now produces one bit per cycle and finishes in nine.
The next paths were ``res_ready`` into the result FIFO (-0.78 ns in an earlier run), which placement repair met (R002).
