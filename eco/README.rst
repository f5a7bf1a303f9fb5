Engineering changes
===================

A change to a signed-off top is made on its routed database by the ECO stage (``make eco``), so that
the release's RTL, tests and scripts stay as they are and make still rebuilds the start. This
folder holds the pending change, and is empty between changes.

A change consists of:

==========================  ============================================================================
File                        Contents
==========================  ============================================================================
``*.patch``                 RTL, testbench and test changes, applied in name order to a copy of the sources
``change.mk``               ``ECO_MODULE`` (the changed module) and ``ECO_PATH`` (its instance path)
``change.registers``        the registers whose next state the patch changes, one pattern a line
``start.sha256``            hashes of the release's final DEFs, which the rebuilt start must give
==========================  ============================================================================

The change also needs a sign-off configuration of its own, with the top's limits, a ``[frozen]``
table against the release's final DEF and goals taken from the patch. Release 1.3's march table
change (commit c84f9be) is the worked example: its patches, its configuration
``signoff/esker_vpu_eco.toml`` and its run record.

A metal-only change uses the spare cells instead of new ones. See the integration notes, section
Engineering changes.
