r22: make signoff from a clean checkout with the mutant 16 proof among its prerequisites
=======================================================================================

Commit 7c2c7ee added ``make mutant-miter`` (run r21) to the prerequisites of ``make signoff``. Run r22
cloned that commit into an empty folder outside the working tree, with no build folder and an empty
home, and ran ``make signoff``. The RTL (commit bf949bc), constraints and layout scripts are those of
release 1.0, so the layout is rebuilt as in run r16.

- Wall time 53 minutes: synthesis to GDS, the hand-off views and their check, the own checks, the
  proof of mutant 25, the model checking of mutant 16 (about six minutes, every part with the result
  of run r21), and the sign-off command with eight jobs.
- The route stage printed, as in run r15::

      route: global route leaves 20 tracks over the reserve, 0 edges short of tracks, tightest area at
      99% of what detailed routing can fill

- The model-checking lines::

      credit_fifo_entry: passed in 38 s, every assertion of credit_fifo_entry_check holds
      credit_fifo_entry_COVER_TAKE: passed in 4 s, every cover statement of credit_fifo_entry_check reached within 60 steps
      mutant_16: passed in 28 s, the mutation changes no output of credit_sync_miter
      intake_credit_data: passed in 39 s, every assertion of intake_credit_data_miter holds

  and each bad input failed as it must (cover at 12 steps, ``FREE_RESETS``, ``EVERY_ENTRY`` after
  242 s, mutant 1, ``DATA_UNTIED``).

- The sign-off command's figures and verdict::

      synth_cells=84045 die_area_um2=25692 core_area_um2=24247 cell_area_um2=13026 power_mw=74.35
      period_ns=1.176 setup_slack_ns=0.034902 hold_slack_ns=0.004904 timed_endpoints=48474
      SIGNOFF PASS voq_scheduler: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock was not applicable in the clone, which has no locked folder beside it; the same command with
``--only lock`` in the working tree passed (2 of 2 items). The record check passed against
``runs/signoff.csv`` with its 41 items, so the figures match run r16, and the file was not renewed.
The commits after 7c2c7ee add the intake hold check to ``make mutant-miter`` and change documents
only; that target was run again from a clean clone of the final commit.
