==================================================================
Run clean_rebuild_3: make signoff in one go, lost with its machine
==================================================================

1 Setup
=======

``make signoff`` was started in a fresh clone of commit ``93cc4b7``, in a
folder of its own outside the working checkout, with an empty ``build/``
and the Makefile's thread counts (the slice 6, the top 8).

2 What it reached
=================

The run's machine was replaced while the top's ECO round 1 was running,
and its build folder, logs and reports went with it. What is known of it
comes from its console log as read while it ran:

- the slice's final database, GDS and views stood at 104.7 minutes;
- the slice's whole run, beside the top's ECO, ended in ``SIGNOFF PASS
  tmu_slice: 28 passed``, with the record check comparing its figures;
- the top's ECO round 1 was running at about 127 minutes, its last
  reading.

No figure of this run is used elsewhere: none of its reports survives.

3 Not run
=========

The top's ECO round 2, finish and whole run, the project's checks and
``make handoff`` did not run. ``make signoff`` in one go from a clean
checkout is repeated as run ``clean_rebuild_4``.
