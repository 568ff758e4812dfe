top-synth-1
===========

The top was synthesized with the lane as a black box (``make synth-top``, commit 8d2949e). It has 63,656 cells and 15,202 registers, against the plan's estimate of 17,000 and sign-off's ceiling of 51,000 (1.5 times the specification's 34,000). The parser takes 27,600 of them: its code-length store alone is 7,613 cells with 2,816 registers. Output merge takes 14,400 (a 16-transfer queue and a beat assembly per lane), the staging rings 7,600 and the bays 4,600.

Registers count about two cells each, because synthesis keeps every register's name and polarity for the equivalence checks and ASAP7's scan-ready flops have only an inverted output. The estimate for paths into the black-box lane is a guess: the worst path, from bay 2's macro to ``u_lane2/win_rsp_err``, misses by 23 ps. Work on the size is open.
