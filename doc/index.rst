Diphda-KVC
==========

Diphda-KVC is the sliding-window KV-cache ring of an LLM decode accelerator,
built in ASAP7 at 1.0 GHz as four copies of one partition and a top level.
These documents describe it:

- plan.rst, the specification, with the floorplan and the clocking
- interface.rst, the ports and registers as you see them
- bus_plan.rst, the long buses, their stations and the partition budgets
- design_review.rst, the faults found in the plan and the tests that cover them
