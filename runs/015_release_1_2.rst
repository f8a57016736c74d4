Run 015: release 1.2 from a clean checkout
==========================================

A fresh clone of commit c67f427 was built on a new build machine, with no
stage of an earlier build in its cache, by ``make signoff`` and
``make signoff GRADE=1250`` side by side (eight sign-off cores each, four
threads for every layout stage). Each rebuilt release 1.1 from its RTL,
signed off the released configurations, applied the release 1.2 ECO to the
rebuilt databases, signed off the four ECO configurations, wrote the ECO's
views, ran every own check on the ECO layouts and the directed case on the
ECO netlists. Both ended with exit status 0, in 90.6 minutes each (the
largest process held 5.9 and 6.4 GB)::

   SIGNOFF PASS stc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS stc_channel_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks: 21 of 21 passed, results in build/eco/checks/results.txt
   SIGNOFF PASS stc_channel_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS stc_channel_1250_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc_1250_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks: 21 of 21 passed, results in build/1250/eco/checks/results.txt

The lines of both runs are in ``runs/signoff/make_signoff_run015.txt``.

Against run 014
---------------

Every one of the 168 figures that ``runs/signoff.csv`` holds for the eight
configurations (recorded from run 014) equals this run's to the file's six
significant digits, and the sign-off command's own ``record`` check, which
compares a run with that file, passed in all eight. The figures are
therefore those of run 014:

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells added, moved
     - Nets rerouted
   * - ``stc_channel``, ``_eco``
     - +92.3, +92.1
     - +14.2, +14.2
     - 44, 0
     - 106
   * - ``hayle_stc``, ``_eco``
     - +73.3, +73.3
     - +8.4, +8.4
     - 12, 0
     - 32
   * - ``stc_channel_1250``, ``_eco``
     - +69.0, +52.1
     - +14.0, +14.0
     - 44, 0
     - 109
   * - ``hayle_stc_1250``, ``_eco``
     - +51.4, +51.4
     - +6.5, +6.5
     - 13, 0
     - 33

The own checks gave run 014's lines too (flat timing at 1.12 GHz: setup
+73.1 ps at SS, hold +8.4 ps at FF; ``cclk`` over 12,583 top registers:
454 ps insertion, 42 ps skew), and the scan trace found partition chains 1
and 2 at 586 flops, not inverted, and chains 0 and 3 at 585 and 583,
inverted. The directed case passed on the ECO netlists of both grades:
9,426 partition outputs and 7,250 (1.12 GHz) or 7,238 (1.25 GHz) top
outputs checked, none wrong, and ``ID`` read 0x5354_4302 after reset and at
the end.

The build folders of runs 013 and 014 went with their machine, so the DEFs
could not be compared byte for byte this time; the sign-off figures above
are the comparison. For later runs, the SHA-256 of the final DEFs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DEF
     - SHA-256
   * - release 1.1, ``stc_channel``, 1.12 GHz
     - ec8235c3e4dce7f3188117c62b805a7bb7b68bdf815b3f21d0a0889a9e16ccde
   * - release 1.1, ``hayle_stc``, 1.12 GHz
     - 658e30d27d779fcd87224a12ecdac41a33761ca753280546de825c9d170d807b
   * - release 1.1, ``stc_channel``, 1.25 GHz
     - 150c66515227e63620cc524c04b4493017bad5679e9dc1c21e68d1a93d670467
   * - release 1.1, ``hayle_stc``, 1.25 GHz
     - 6eb6a6091bb340583c7aeda4afcc8e73638a3245d86409eed872c9550537cffe
   * - release 1.2, ``stc_channel``, 1.12 GHz
     - ae660c71adb2d4fbcbbe6a9237b782ffa24dc37eb5e6f6b1e7aeb7ad97680ddf
   * - release 1.2, ``hayle_stc``, 1.12 GHz
     - 3708cebfa72a322c150e6475c4406cc61c47dc2555fa625d90e2e2425957cb40
   * - release 1.2, ``stc_channel``, 1.25 GHz
     - 37a1cc5ddbfefb382ef5cc0aa644b6870d6744d5edb99b8489b529c42134402e
   * - release 1.2, ``hayle_stc``, 1.25 GHz
     - d89282788fc654ef35ebe0cb3035035845e39a726f91cb7154d4d4f911444697

Test command
------------

``.ci/run`` in another fresh clone of commit c67f427, started with no
environment but ``PATH`` and with HOME pointing at a folder that does not
exist (the script makes an empty one of its own), passed its eight steps in
23 minutes 42 seconds while both builds ran beside it::

   8 passed, 0 failed, 0 skipped

What was not run
----------------

DRC beyond the sign-off command's own sample of windows, as in every run;
the released layouts' own checks, which ``make signoff`` no longer runs
(release 1.2's hand-off is the ECO's); and no layout was changed, so no
layout picture was made again (those of run 014 stand).
