R013 six-lane first synthesis
=============================

The first synthesis of the six-lane derivative (``make bpe6-synth``): release 1.2's RTL with ``LANES = 6``, the functional constraints at the slow corner, the same settings as release 1.0, 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 lanes
     - 8 lanes (release 1.0's synthesis)
   * - cells
     - 26,818 (12 SRAMs, 26,806 standard cells)
     - 32,131 (16 SRAMs, 32,115 standard cells)
   * - logic cells (without buffers and ties)
     - 25,515 (1,279 buffers, 12 ties)
     - 30,756 (1,347 buffers, 12 ties)
   * - registers
     - 5,754
     - 6,917
   * - standard-cell area
     - 477,783 um2
     - 574,168 um2
   * - SRAM area
     - 823,443 um2
     - 1,097,924 um2

The plan's estimate of 25,000 cells was 7% low.
The two lanes that go cost 5,309 standard cells, and the spine, peak finder and pass-through keep their size, so the cells do not fall with the lane count.
The plan now carries the counted figure, and the ceiling of 50,000 cells is not at risk.

The synthesis report's worst paths, with ideal clocks, no repair and the 5% margin, are the peak finder's divider, as at 8 lanes::

    Endpoint u_peak.u_divider.remainder[16]$_DFFE_PP_/D, slack -0.3211, from u_peak.result_height[0]$_DFFE_PP_/CLK
    worst slack -0.3211
    total negative slack -7.3345

Synthesis's own estimate of the layout meets the clock with 0.03 ns to spare (``FLOW-040``), and the self-check proved each step.
The first placement (R014) met setup with 1.01 ns, so these paths needed no change.
