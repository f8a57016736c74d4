Run 006: release runs of both levels and a rebuild from a clean checkout
=======================================================================

After run 005 the testbench gained the checks that answer the partition's
seven surviving mutants (specification, verification). No layout changed.
Both levels were then run through ``signoff run --release``, which allows
nothing to be open:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
     - Mutants caught
   * - ``stc_channel`` (layout of run 004)
     - SIGNOFF PASS, 27 checks
     - +59.4 ps
     - +14.5 ps
     - 0.15%
     - 30 of 30, 20 of 20
   * - ``hayle_stc`` (layout of run 005)
     - SIGNOFF PASS, 30 checks
     - +42.6 ps
     - +12.4 ps
     - 1.82%
     - 29 of 30, 19 of 20

The top's two survivors change nothing at its pins, as the specification
explains. Excerpts are ``runs/signoff/stc_channel_run006_release.txt`` and
``runs/signoff/hayle_stc_run006_release.txt``.

A fresh clone of the repository was then built with ``make signoff`` in a
folder of its own. Both levels came out with the same stage keys as the
working build, and their final DEFs are byte for byte the same, so the
layouts rebuild from the committed files alone. Its first sign-off step
failed on the record check alone::

   fail exceptions: 9, recorded as 10 (within 0.02)
   fail timed_endpoints: 18751, recorded as 15049 (within 301)

The Makefile exports the flow's setting that leaves ``scan_en`` and
``test_mode`` free, and the sign-off command inherited it inside
``make signoff``, so its modes were read with the test pins unheld. The
command is now called without that setting, from ``make signoff`` and from
CI alike.

With that change ``make signoff`` was run again in the fresh clone. It
found every stage up to date, and gave::

   SIGNOFF PASS stc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hayle_stc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   reset X check passed: 719 samples, none unknown
   scan shift passed: 8 chains
   scan shift passed: 40 chains
   ok   SLVT 1610 of 23525 cells (6.8%; LVT 3147, RVT 18768; 16 macros and blocks left out), limit 35%
   ok   cclk insertion over 12575 registers 320 ps, limit 600 ps
   ok   cclk skew over 12575 registers 43 ps, limit 100 ps
   ok   flat timing func slow: setup 42.4 ps, hold 32.7 ps
   ok   flat timing func fast: setup 217.1 ps, hold 12.4 ps

The test command (``.ci/run``, with an empty HOME) passed all six steps in
about 17 minutes on the working build, whose layout stages were up to date,
so its placement step took a second rather than the minute or so of a
fresh clone.
