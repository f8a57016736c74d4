Run 022: release 1.4 from a clean checkout
==========================================

A clean checkout of commit d65ecc7 was built with ``make signoff`` and
``make signoff GRADE=1250`` side by side, with ``build/`` linked to a new
cache folder, from 06:02 to 07:37 (about 95 minutes a grade, four threads a
layout stage and eight a sign-off run). Both ended with exit status 0.

Verdicts::

   SIGNOFF PASS stc_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS hayle_stc_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS stc_channel_1250: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc_1250: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS hayle_stc_1250_eco: 32 passed; not applicable: antenna, rebuilt
   own checks on the bases: 21 of 21 passed at both grades
   own checks on the release layouts: 21 of 21 passed at both grades
   directed rounding case on the release netlists: every output right at both grades
   short reset case: passed on the release netlists, caught on the base netlists, at both grades
   power: 19.35 mW and 21.24 mW

The lock check was not applicable in the four base runs, because the locked
copy was first placed beside the clone after they had started. It passed in
both ECO runs and in CI. The ``record`` check passed in all six runs, so
every main figure lies within 2% of ``signoff.csv``.

Every routed DEF is the same file as run 021's:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DEF
     - SHA-256
   * - ``stc_channel`` (1.12 GHz)
     - 1d8c7baa47b32fc1117270fd08c6ce297076409fe8143bd414895d3824b844ac
   * - ``hayle_stc`` base (1.12 GHz)
     - 3ce30f671519beb5accbe4c8ccb9ab97250cf0e912daa684856359bd8a18f988
   * - ``hayle_stc`` ECO (1.12 GHz)
     - 7032791ba827c47dd674c016601e8d262bac6a4530bf9dfa4d3df0518f3c8760
   * - ``stc_channel`` (1.25 GHz)
     - 92a1bfee2d6ed4e753f5991b84e07bf241fc9cc549691bfd37bf3dddfb683f9e
   * - ``hayle_stc`` base (1.25 GHz)
     - 66add9d03e1c04860fef4965e1144f98fbe0f7098d9c58159156235d258f3c42
   * - ``hayle_stc`` ECO (1.25 GHz)
     - e2a8d7025bfbaf50422d79d4c8d9dcc7fe7f8d8f802e7e4101ecd23c8c97009c

Later commits change only documents, records, CI (``ci.mk``) and the tool
notes. ``signoff/`` beside this file holds the excerpt
(``make_signoff_run022.txt``).
