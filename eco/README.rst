.. ===========================================================================
.. README.rst : late change patches and how they are applied
.. ===========================================================================

=========================
Late change: patches
=========================

The late change replaces a saturated pixel of a stack's later frames by the
co-located reference pixel before shifting (specification, section 11). The
frozen design's RTL, model, cases and testbench stay as they are, so that
make still rebuilds the frozen database. The change is kept as three
unified diffs, made from the repository root and applied with ``patch
-p1``.

The table below lists what each patch changes.

.. table:: Patches

   ===================  ======================================================
   Patch                Change
   ===================  ======================================================
   ``rtl.patch``        ``dde_correlator`` sends the co-located reference
                        pixel of its line on a new output (``ref_pixel``).
                        ``dde_lane`` takes it in place of the corrected pixel
                        on the ``u_raw`` write data when the entry's
                        saturation flag is set outside the reference frame.
                        Lane ports and SRAM accesses are unchanged.
   ``model.patch``      the reference model replaces saturated pixels of
                        frames 1 and later before shifting, and the case
                        generator adds the ``replace_*`` cases, each of which
                        must change at least one expected word. A table
                        write frees a stack only where it can meet one of
                        the stack's frames in flight. Four of those cases
                        also carry the stimulus of frozen cases, so that
                        the patched testbench's twelve runs reach what the
                        frozen testbench's reach (table below).
   ``tb.patch``         the testbench takes the case folder from ``+cases``,
                        and ``designs/lane_eco.json`` and
                        ``designs/top_eco.json`` describe the patched copy
   ===================  ======================================================

``make eco-src`` (flow/eco.mk) copies the checkout's tracked files to
build/eco/src and applies the patches there in the order rtl, model, tb,
with no fuzz, so that a patch that no longer fits the sources stops the
build. It then runs the patched case generator in the copy, which rewrites
tests/cases for the ECO build. The copy is made again only when a tracked
file or a patch changes. The ECO lane is synthesized from the copy's RTL and
built on the routed frozen database.

The patched testbench runs the same twelve cases at both levels. The table
below gives where each frozen case's stimulus stands in them.

.. table:: Frozen cases in the patched testbench's runs

   ==================  =====================================================
   Frozen case         Patched run
   ==================  =====================================================
   ``workload``        ``replace_workload``, with saturated pixels
   ``stack1``          ``replace_stack_lengths``, 136 stacks of 1 frame
   ``stack15``         ``replace_stack_lengths``, two 15-frame stacks with
                       ``tap_valid`` gaps
   ``clamp_singular``  ``replace_overlap``, its first seven stacks, from the
                       same seed
   ``saturated``       ``saturated``
   ``queue_full``      ``queue_full``
   ``ff_load``         ``replace_reference``, lane tables and the reload of
                       lane 2
   ``rst_core``        ``replace_reset``, the same resets, writes and reads
   ``rst_apb``         ``replace_reference``, the same ``presetn`` pulses
                       and pclk phase, with pclk at 10.03 ns as in
                       ``ff_load``
   ``rst_both``        ``rst_both``
   ``config_change``   ``config_change``
   ``boundaries``      ``boundaries``
   ==================  =====================================================
