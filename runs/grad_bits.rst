.. ===========================================================================
.. grad_bits.rst : lane size against the correlator's gradient width
.. ===========================================================================

==============================
Run record: gradient width
==============================

The plan sets ``GRAD_BITS`` within 8 to 12 after the lane's first synthesis,
to bring the lane nearest 27,000 cells. The lane was synthesized at three
settings from the same RTL (commit 53f0958, with only ``DDE_GRAD_BITS``
changed in a copy of rtl/dde_defs.vh), with the flow's synthesis script at
the WC corner. Each count is of the mapped netlist, clock gates included and
before scan replacement.

.. table:: Lane synthesis by gradient width

   =========  ======  =============  ======================================
   GRAD_BITS  Cells   Area (um2)     Run
   =========  ======  =============  ======================================
   8          43,487  9,231          build/lead/g8 (``make lane-synth``)
   10         45,032  9,422          build/flow/lane (``make lane-synth``)
   12         47,175  9,675          build/lead/g12 (``make lane-synth``)
   =========  ======  =============  ======================================

Eight bits gives the lane nearest the estimate, so ``DDE_GRAD_BITS`` is 8.
The lane is still about 1.6 times the estimated 27,000 cells. Of its 43,487
cells, 8,154 are flip-flops (2,380 um2). Most of them are the matched
filter's three line buffers and score line, the shifter's row delay and the
candidate FIFO, which the plan's estimate did not size. Nothing was padded or
cut to move the count. The locked ceiling of 54,000 cells (twice the
estimate) still holds, and so does the size check's 1.5 times that.
