Hayle-MDET
==========

Hayle-MDET is the receive detector die of a two-chip G.hn MIMO powerline
chipset, built in IHP SG13G2. It detects two spatial streams per carrier with
a list detector, returns 4-bit max-log LLRs to the baseband die, tracks the
noise of every carrier and stream, combines copies in the robust modes, and
estimates a tone map for the host.

* `Plan <plan.rst>`__: the design, its arithmetic, clocking, floorplan and
  budgets.
* `Interface <interface.rst>`__: ports, link formats, SPI registers, store
  access and test access.
* `Integration notes <integration.rst>`__: pad ring, supplies, link timing and
  what the baseband and host must do.
* `Design review <design_review.rst>`__: the faults found in the plan and
  since, their fixes or why they stay open, and the runs that cover them.
* `Release notes <release.rst>`__: what the hand-off candidate passes, what
  is open, the tools and how to rebuild.
