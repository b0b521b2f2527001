.. ===========================================================================
.. runs.rst                       Table of synthesis and layout runs
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below. Slack is setup slack at SS
in refine, with ideal clocks up to placement. Hold (worst over the corners),
overflow and DRC are given from the clock tree and routing on. The run
records stand beside this file.

===  =========================  ============  =========  ========  ========  =====  ====  ===  ======================
Run  Record                     Source        Stage      WNS (ps)  TNS (ns)  Hold   Ovfl  DRC  Cell area / core (um2)
===  =========================  ============  =========  ========  ========  =====  ====  ===  ======================
1a   r01_lane_count.rst         working copy  synthesis  -118      -25.7     .      .     .    9,469 / . (two lanes)
1b   r01_lane_count.rst         working copy  synthesis  -96       -10.6     .      .     .    7,358 / . (one lane)
2    r02_first_placement.rst    working copy  placement  +26.5     0         .      .     .    8,865 / 61,680
3    r03_retimed_placement.rst  d5b4ad8       placement  +102.3    0         .      .     .    7,110 / 57,506
4    r04_first_full_pass.rst    2889796       sign-off   +74.7     0         +7.7   0     0    8,436 / 57,482
5    r05_scan_split.rst         b9bbcc5       sign-off   +111.6    0         +6.1   0     0    8,509 / 57,482
6    r06_memory_hold.rst        7d1e5ef       sign-off   +115.3    0         +11.0  0     0    8,533 / 57,482
7    r07_release.rst            a2cbb65       sign-off   +115.3    0         +11.0  0     0    8,533 / 57,482
8    r08_eco_split.rst          bcf599a       sign-off   +42.4     0         +11.0  0     0    8,573 / 57,482 (ECO)
9    r09_release_1_1.rst        bcf599a       sign-off   +42.4     0         +11.0  0     0    8,573 / 57,482 (ECO)
10   r10_dual_trial.rst         76c8cf9       placement  +82.6     0         .      .     .    9,100 / 62,337 (two lanes)
11   r11_dual_first_pass.rst    d69662b       sign-off   +91.5     0         +9.6   0     0    10,694 / 62,338 (two lanes)
12   r12_port_delay_unsets.rst  cb2bd44       tree       +30.1     .         +9.2   .     .    . / 57,482 (release 1.0)  
13   r13_all_levels.rst         cb2bd44       sign-off   +91.5     0         +9.6   0     0    10,694 / 62,338 (two lanes)
14   r14_release_2_0.rst        553cd8a       sign-off   +91.5     0         +9.6   0     0    10,694 / 62,338 (release 2.0)
15   r15_channel_rails.rst      30ea6a2       sign-off   +77.0     0         +9.5   0     0    10,724 / 62,338 (channel rails)
16   r16_release_2_1.rst        46c1a57       sign-off   +91.5     0         +9.6   0     0    10,694 / 62,338 (release 2.1)
17   r17_release_2_2.rst        794b398       sign-off   +91.5     0         +9.6   0     0    10,694 / 62,338 (release 2.2)
18a  r18_layout_2_3.rst         9472c1d       ECO        -22.4     .         +10.0  .     0    . (release 2.3, mends)
18b  r18_layout_2_3.rst         c98d8f5       ECO        +87.5     0         +10.0  .     0    . (route rounds)
19   r19_release_2_3.rst        1d11459       sign-off   +93.1     0         +12.9  0     0    10,789 / 62,338 (release 2.3)
20a  r20_layout_2_4.rst         b6f8e5f       ECO        .         .         .      1     78   . (release 2.4, derivative)
20b  r20_layout_2_4.rst         working copy  route      +70.9     0         +6.1   .     0    . (wider source channel)
20c  r20_layout_2_4.rst         106a05a       ECO        +83.2     0         +12.8  .     0    . (source block routing)
20d  r20_layout_2_4.rst         25c654c       ECO        +71.9     0         +10.0  0     0    . (one-lane block)
21   r21_release_2_4.rst        ef825af       sign-off   +93.0     0         +12.7  0     0    10,794 / 62,338 (derivative 2.4)
21   r21_release_2_4.rst        ef825af       sign-off   +75.2     0         +9.3   0     0    8,456 / 57,482 (one-lane 2.4)
===  =========================  ============  =========  ========  ========  =====  ====  ===  ======================

Runs 1 and 2 were made on a working copy of the RTL between commits
cb8aedf and f895d7a, so they cannot be repeated exactly.

``signoff.csv`` is written by ``signoff run ... --record``. Its rows
``trf`` hold the figures of run 7, the release run of 1.0, and its rows
``trf-split`` those of run 8, the ECO of release 1.1, which run 9 gave again.
Its rows ``trf-dual`` hold the figures of run 11, the first full pass of the
two-lane derivative, from its second sign-off run. Run 13 wrote the
``trf``, ``trf-split`` and ``trf-dual`` rows again, with the same figures,
and so did run 14, the release run of 2.0, whose ``trf-dual`` rows are
release 2.0's figures. Run 15 did not record. Run 16, the release run of
2.1, wrote all three levels' rows again, and its ``trf-dual`` rows are
release 2.1's figures. Run 17, the release run of 2.2, wrote them again
with the same figures, since release 2.2 keeps release 2.1's layout.
Run 19, the release run of 2.3, wrote the ``trf-split`` and ``trf-dual``
rows, and its ``trf-dual`` rows are release 2.3's figures. It was stopped
before release 1.0's sign-off, whose rows are run 17's.
Run 21, the release run of 2.4, wrote the ``trf-one`` rows, the one-lane
block's figures, and the ``trf-dual`` rows, release 2.4's figures. It did
not sign off releases 1.0 and 1.1, whose rows are runs 17 and 19's.
