bench-1
=======

The first integrated run of the bench on the full RTL (commit 8d2949e) passed all ten tests in sign-off's bench check, in 37 s. The workload run printed::

    figures: bench_workload_bytes_per_cycle=3.1867 bench_workload_run_bytes_per_cycle=2.8146

against the goal of 6. A probe in the workload showed ring 3 full in 87% of cycles and the input stalled in 84%, while lanes 0 and 1 waited for staging data in about half their cycles. The beats of the four objects arrive interleaved one by one, and a full ring holds ``s_axis_tready`` low for every TID, so every lane runs at the input rate of the slowest lane (a quality-11 object). Each lane decodes only about 0.85 bytes a cycle while it has a job.

In the lane harness of the same day, lanes decoded the quality-5 objects at 1.61 and 1.53 bytes a cycle and the quality-11 objects at 0.75 and 0.76, below the plan's derivation (1.91, 1.74, 1.00 and 1.01). The gap to 6 therefore needs the early fetch of a copy's last bytes (plan, Rate), fewer cycles per command in the decoder and fewer dictionary round trips on the critical path. It stays open.

Before that run, the same harness found the decoder stopped with no wrong byte on far_copy, workload0 and workload1: literals held in the pack while the command queue was full, a copy command was made behind them, and the literal state never flushed the pack. The flush now also fires when a command is pending.
