Release 1.1 run
===============

The release run signed off release 1.1 from a clean checkout of the release commit RELEASE_COMMIT (*gnss_rre releases*, section Release 1.1), with every stage built from an empty build folder.

The build folder started empty. ``make eco`` with no variables ran in a clean clone of dae337c, the last commit of release 1.0, whose flow inputs (``rtl/``, ``design.json``, ``constraints/``, ``flow/``, ``flow.mk`` and ``signoff/gnss_rre.toml`` with its locked limits) are byte for byte those of the release commit. A clean clone of the release commit then took that build folder and ran ``make signoff``, also with no variables. Its flow stages and timing ECO rounds found their inputs unchanged by content, and the target ran the tap ECO, the hand-off views, both whole sign-off runs with the BIST power run and every own check. ``signoff run signoff/gnss_rre_taps.toml --release`` ran beside it once the views were built.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - flow stages and timing ECO, from an empty build folder
     - ``make eco`` (clone of dae337c)
     - MAKE_ECO_TIME
     - MAKE_ECO_RESULT
   * - flow stages and timing ECO again, tap ECO, hand-off views
     - ``make signoff`` (clone of the release commit)
     - STEP2_TIME
     - STEP2_RESULT
   * - whole sign-off runs, BIST power run, own checks
     - (the same target)
     - STEP3_TIME
     - STEP3_RESULT
   * - release bars
     - ``signoff run signoff/gnss_rre_taps.toml --release -j 3``
     - RELEASE_TIME
     - RELEASE_RESULT
   * - hand-off file table
     - ``make views-taps-release``
     - 1 min
     - the file table of the release notes
