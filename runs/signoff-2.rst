signoff-2
=========

``make signoff`` in a clean checkout of commit ca909f1, the first run of the target end to end as one command. It rebuilt the lane (synthesis to GDS and views, four minutes) and the top (five minutes) from committed files, which are the layouts of runs lane-signoff-2 and top-signoff-2, and then ran each level's sign-off with ``--record``, the project's checks and the hand-off.

Two faults stopped it:

- The lane's run gave SIGNOFF FAIL on its sdc check alone (25 passed). The constraints give the window pair's inputs a 100 ps minimum input delay, and the configuration's port budget allowed only 0. The budget now gives 0.1 ns (commit e34c714), and run lane-signoff-2 passed.
- The top's run was ended by the machine's memory after 922 s, with 16 checks passed, while a CI run and a lane run shared the machine (``Out of memory: Killed process ... (python3)``). The run was made again alone (run top-signoff-2).

The checks and the hand-off then failed for want of the top's report. An earlier attempt at commit 2c90acc, ``make signoff`` with ``--release --record`` together, stopped at once: sign-off refuses both in one run, since a release run compares its figures with the record, and the top's flow ran out of disk space. Release runs now have targets of their own (commit ca909f1), and the scratch builds were cleared.

What remained was run by parts in one clean checkout of commit 10840a5, which holds the fixes: the lane's whole run (lane-signoff-2, made before the pull at e34c714), the top's whole run (top-signoff-2), ``make checks-final`` (checks-2) and ``make handoff``. The release runs were not made in this session.
