Diphda-KVC
==========

Diphda-KVC is the sliding-window KV-cache ring of an LLM decode accelerator,
built in ASAP7 as four copies of one partition and a top level for a core
clock of 1.0 GHz, and signed off at a 1.1 GHz speed grade.
These documents describe it:

- Diphda-KVC specification, with the floorplan and the clocking
- Diphda-KVC interface specification, the ports and registers as you see them
- Diphda-KVC bus plan, the long buses, their stations and the partition budgets
- Diphda-KVC design review, the faults found in the plan and the tests that cover them
- Diphda-KVC integration guide, the block as the chip places, feeds, clocks, times and tests it,
  and its hand-off views
