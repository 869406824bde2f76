==============
Table of Runs
==============

Each row is one run of the flow or of the sign-off command that decided
something. Slack is in ps, setup at the slow corner and hold at the fast one,
from the flow's own reports unless the stage says sign-off. Records that
explain a row are named in its last column.

==========  ================  ===============  ========  =======  ======  ========  =====  =========  ======================================================
Date        Level             Stage reached    WNS       TNS      Hold    Overflow  DRC    Area um2   Record
==========  ================  ===============  ========  =======  ======  ========  =====  =========  ======================================================
2026-12-23  fingerprint_bank  synthesis        n/a       n/a      n/a     n/a       n/a    4,470      first_synthesis.rst
2026-12-24  fingerprint_bank  place (d16)      -56.3     -715.7   n/a     0         n/a    5,039      placement.rst
2026-12-24  verify_store      place (old)      -1.1      -3.1     n/a     0         n/a    5,905      placement.rst
2026-12-24  distinct_filter   place (stand)    -1,076    -440297  +12.8   0         n/a    7,317      placement.rst
2026-12-24  fingerprint_bank  place            -17.4     -22.2    n/a     0         n/a    4,556      placement.rst
2026-12-24  fingerprint_bank  global route     +0.7      0        +7.5    0         n/a    4,971      placement.rst
2026-12-24  verify_store      global route     -22.4     -32.2    +10.4   0         n/a    6,017      placement.rst
2026-12-24  verify_store      detailed route   +35.0     0        -20.5   0         n/r    6,089      placement.rst
2026-12-24  distinct_filter   place            -404.4    -2196.3  +0.9    0         n/a    7,089      placement.rst
2026-12-24  distinct_filter   clock tree       -282.9    -1806.6  +9.5    n/a       n/a    n/r        placement.rst
2026-12-24  distinct_filter   bench (RTL)      n/a       n/a      n/a     n/a       n/a    n/a        README, 11 of 12 runs
2026-12-24  distinct_filter   place (input)    -39.0     -348.6   -0.8    n/r       n/a    7,430      top_timing.rst
2026-12-24  distinct_filter   clock tree       -6.3      -8.6     +7.3    n/a       n/a    n/r        top_timing.rst
2026-12-24  fingerprint_bank  signoff bank2    -1.1      -2.0     +2.5    0         0      4,724      partition_signoff.rst
2026-12-24  verify_store      signoff store4   -12.8     -15.5    +12.2   0         0      1,815      partition_signoff.rst
2026-12-24  distinct_filter   global route     -567.9    -623.4   -11.3   0         n/a    n/r        README (one net to u_bank3)
2026-12-24  fingerprint_bank  signoff bank3    -1.1      -2.0     +2.5    0         0      4,724      README (record written)
2026-12-24  verify_store      signoff store5   -12.8     -15.5    +12.2   0         0      1,815      README (record written)
2026-12-24  distinct_filter   place (2nd)      -158.4    -1127.1  -0.5    n/r       n/a    n/r        top_closure.rst
2026-12-24  distinct_filter   clock tree (2)   -6.5      -10.9    +0.9    n/a       n/a    n/r        top_closure.rst
2026-12-24  distinct_filter   global rt (2)    -62.2     -140.8   -4.2    0         n/a    n/r        top_closure.rst
2026-12-25  distinct_filter   det. route (B)   n/r       n/r      n/r     0         1,417  n/r        top_closure.rst (stopped)
2026-12-25  distinct_filter   det. route (C)   -63.0     -11849   -7.1    0         267    n/r        top_closure.rst
2026-12-25  distinct_filter   signoff top2     -63.0     -11690   -7.1    0         267    8,752      top_closure.rst
2026-12-25  fingerprint_bank  signoff bank4    +0.3      0        +6.1    0         0      4,729      partition_signoff.rst
2026-12-25  fingerprint_bank  signoff bank5    +0.3      0        +6.1    0         0      4,729      partition_signoff.rst (PASS, record)
2026-12-25  verify_store      signoff store6   -43.2     -61.6    +12.1   0         0      1,817      partition_signoff.rst
2026-12-25  distinct_filter   clock tree (3a)  -255.0    -1945.6  -69.5   n/a       n/a    n/r        top_layout3.rst
2026-12-25  distinct_filter   place (3b)       -1,024.8  -241197  -0.5    n/a       n/a    n/r        top_layout3.rst (dropped)
2026-12-25  distinct_filter   place (3c)       -280.7    -4603.7  -1.9    n/a       n/a    n/r        top_layout3.rst
2026-12-25  distinct_filter   place (3d)       -179.2    -2407.3  -0.5    n/a       n/a    n/r        top_layout3.rst
2026-12-25  distinct_filter   clock tree (3d)  -46.5     -378.3   -59.7   n/a       n/a    n/r        top_layout3.rst
2026-12-25  distinct_filter   global rt (3d)   -359.5    -2555.1  -0.1    0         n/a    n/r        top_layout3.rst
2026-12-25  distinct_filter   place (3e)       -266.4    -4465.5  -0.8    n/a       n/a    n/r        top_layout3.rst
2026-12-25  distinct_filter   clock tree (3e)  +29.4     0        -91.2   n/a       n/a    8,922      top_layout3.rst
2026-12-25  distinct_filter   global rt (3e)   n/r       n/r      n/r     0         n/a    n/r        top_layout3.rst (stopped)
2026-12-25  distinct_filter   clock tree (3f)  +29.4     0        -91.2   n/a       n/a    n/r        top_layout3.rst
2026-12-25  distinct_filter   clock tree (3g)  +29.4     0        -91.5   n/a       n/a    n/r        top_layout3.rst
2026-12-25  distinct_filter   clock tree (3h)  +29.4     0        -50.3   n/a       n/a    9,124      top_layout3.rst
2026-12-25  distinct_filter   global rt (3h)   n/r       n/r      n/r     0         n/a    n/r        top_layout3.rst (session end)
2026-12-25  distinct_filter   clock tree (3i)  +27.9     0        +12.1   n/a       n/a    9,405      top_layout3.rst
2026-12-25  distinct_filter   global rt (3i)   -69.8     n/r      -30.2   1,250     n/a    n/r        top_layout3.rst (GRT-0232)
2026-12-25  distinct_filter   global rt (3i')  -322.2    -3107.2  -7.0    0         n/a    n/r        top_layout3.rst (no repair)
2026-12-25  distinct_filter   route (3i)       -377.5    -7115.4  -27.4   n/a       119    9,405      top_layout3.rst
2026-12-25  distinct_filter   ECO (3i)         n/r       n/r      n/r     n/a       2.85M  n/r        top_layout3.rst (crashed)
2026-12-25  distinct_filter   sign-off top3i   -377.5    -7115.4  -20.8   n/a       118    9,405      top_layout3.rst, top3i_excerpt.txt
2026-12-25  verify_store      signoff store7   -12.8     -15.5    +12.2   0         0      1,815      partition_signoff.rst (record)
2026-12-25  fingerprint_bank  ECO (again)      +4.4      0        +3.8    n/a       0      4,729      partition_signoff.rst
2026-12-25  fingerprint_bank  signoff bank6    +0.3      0        +6.1    0         0      4,729      partition_signoff.rst (PASS, record)
2026-12-25  distinct_filter   clock tree 3j    +22.8     0        +17.2   n/a       n/a    9,203      top_layout3.rst
2026-12-25  distinct_filter   global rt (3j)   -4.5      -11.5    -5.6    0         n/a    n/r        top_layout3.rst (no repair)
2026-12-25  distinct_filter   route (3j)       -4.1      -4.1     -5.3    n/a       7      9,203      top_layout3.rst
2026-12-25  distinct_filter   sign-off top3j   -4.1      -4.1     -5.1    n/a       7      9,203      top_layout3.rst, top3j_excerpt.txt
2026-12-25  distinct_filter   ECO (3j)         -2,508.5  -193604  -3.5    n/a       2,161  n/r        top_layout3.rst (not kept)
2026-12-26  verify_store      route (store8)   -12.3     -17.5    +6.2    0         0      1,619      partition_signoff.rst
2026-12-26  verify_store      ECO (store8)     -53.6     -273.2   +14.1   n/a       0      1,845      partition_signoff.rst
2026-12-26  verify_store      signoff store8   -53.6     -271.1   +13.7   n/a       n/r    1,845      partition_signoff.rst (--only)
2026-12-26  verify_store      global rt (s9)   -23.3     -59.6    +7.0    0         n/a    1,638      partition_signoff.rst (stopped)
2026-12-26  distinct_filter   ECO trial (3j)   n/r       n/r      n/r     n/a       1.40M  n/r        top_layout3.rst 10 (stopped)
2026-12-26  distinct_filter   global rt (3j+)  +22.9     0        +8.9    0         n/a    n/r        top_layout3.rst 10 (trial)
2026-12-26  distinct_filter   clock tree 3k    +22.7     0        +18.0   n/a       n/a    n/r        top_layout3.rst 10
2026-12-26  distinct_filter   global rt (3k)   +24.0     0        +6.0    0         n/a    n/r        top_layout3.rst 10
2026-12-26  distinct_filter   route (3k)       +14.3     0        -6.7    n/a       0      9,295      top_layout3.rst 10
2026-12-26  distinct_filter   sign-off top3k   +10.6     0        -6.7    n/a       0      9,295      top_layout3.rst 10, top3k_excerpt.txt
2026-12-26  distinct_filter   ECO (3k)         -88.4     n/r      +8.7    n/a       0      n/r        top_layout3.rst 10 (not kept)
2026-12-26  verify_store      global rt (10)   +10.9     0        +5.9    0         n/a    1,593      partition_signoff.rst 2.9
2026-12-26  verify_store      route (10)       +28.8     0        +5.5    n/a       0      1,593      partition_signoff.rst 2.9
2026-12-26  verify_store      signoff store10  +25.0     0        +5.5    n/a       0      1,593      partition_signoff.rst 2.9 (PASS, record)
2026-12-26  verify_store      signoff store11  +25.0     0        +5.5    n/a       0      1,593      partition_signoff.rst 2.10 (PASS, record)
2026-12-26  distinct_filter   clock tree 3l    +23.3     0        +16.9   n/a       n/a    9,363      top_layout3.rst 11
2026-12-26  distinct_filter   global rt (3l)   +8.1      0        -5.5    0         n/a    9,474      top_layout3.rst 11
2026-12-26  distinct_filter   route (3l)       -12.5     -16.8    +0.9    n/a       0      9,474      top_layout3.rst 11
2026-12-26  verify_store      route trial      +28.8     0        +5.5    n/a       0      1,593      top_layout3.rst 11 (drt_repair.tcl)
2026-12-26  distinct_filter   sign-off top3l   -23.6     -60.9    +0.9    n/a       0      9,474      top_layout3.rst 11, top3l_excerpt.txt
2026-12-26  distinct_filter   clock tree 3m    -2.5      -2.5     +16.9   n/a       n/a    9,665      top_layout3.rst 11
2026-12-26  distinct_filter   global rt (3m)   +16.4     0        -1.5    0         n/a    9,734      top_layout3.rst 11
2026-12-26  fingerprint_bank  signoff bank7    +0.3      0        +6.1    n/a       0      4,729      partition_signoff.rst 2.10 (PASS, record, RTL 638b733)
2026-12-26  verify_store      release store    +25.0     0        +5.5    n/a       0      1,593      partition_signoff.rst 2.10 (--release, PASS)
2026-12-26  fingerprint_bank  release bank     +0.3      0        +6.1    n/a       0      4,729      partition_signoff.rst 2.10 (--release, PASS)
2026-12-26  distinct_filter   place (3n)       -310.7    -13494   +10.5   0         n/a    n/r        top_layout3.rst 12 (ideal clocks)
2026-12-26  distinct_filter   clock tree 3n    -6.9      -6.9     +14.9   n/a       n/a    n/r        top_layout3.rst 12
2026-12-26  distinct_filter   global rt (3n)   n/a       n/a      n/a     112       n/a    n/r        top_layout3.rst 12 (GRT-0116)
2026-12-26  distinct_filter   global rt (3n)   +16.2     0        -10.2   0         n/a    9,913      top_layout3.rst 12 (15% kept)
2026-12-26  distinct_filter   route (3n)       -99.8     n/r      -23.5   n/a       1,705  n/r        top_layout3.rst 12 (first route; stopped in the second)
2026-12-26  distinct_filter   place (3o)       -85.1     -217.1   +10.5   0         n/a    n/r        top_layout3.rst 12 (s_axis pins off the corners)
2026-12-26  distinct_filter   clock tree 3o    +32.0     0        +15.8   n/a       n/a    n/r        top_layout3.rst 13
2026-12-26  distinct_filter   global rt (3o)   n/a       n/a      n/a     525       n/a    n/r        top_layout3.rst 13 (GRT-0116, 25% kept)
2026-12-26  distinct_filter   global rt (3o)   n/a       n/a      n/a     17        n/a    n/r        top_layout3.rst 13 (GRT-0116, 15% kept)
2026-12-26  distinct_filter   clock tree 3p    +32.0     0        +15.8   n/a       n/a    n/r        top_layout3.rst 13 (HB4xp67 input hold chains)
2026-12-26  distinct_filter   global rt (3p)   n/a       n/a      -31.0   0         n/a    n/r        top_layout3.rst 13 (25% kept; stopped in its repair)
2026-12-26  distinct_filter   global rt (3p)   -125.4    -189.5   +5.8    0         n/a    n/r        top_layout3.rst 13 (15% kept; report by hand at 15%)
2026-12-26  distinct_filter   route (3p)       n/r       n/r      n/r     n/a       2,928  n/r        top_layout3.rst 13 (after iteration 5; stopped)
2026-12-27  distinct_filter   place (3q)       -286.2    -20741   +10.5   0         n/a    n/r        top_layout3.rst 13 (s_axis pins in even bands)
2026-12-27  distinct_filter   clock tree 3q    +3.5      0        +16.9   n/a       n/a    n/r        top_layout3.rst 13 (10,969 hold buffers)
2026-12-27  distinct_filter   global rt (3q)   +3.8      0        +18.2   0         n/a    n/r        top_layout3.rst 13 (15% kept; repair's own reading)
2026-12-27  distinct_filter   route (3q)       n/r       n/r      n/r     n/a       3,807  n/r        top_layout3.rst 13 (after iteration 5; stopped)
2026-12-27  distinct_filter   clock tree 3r    +0.9      0        +16.0   n/a       n/a    9,725      top_layout3.rst 14 (12,763 HB4xp67 hold cells)
2026-12-27  distinct_filter   global rt (3r)   -10.2     n/r      +17.1   0         n/a    9,780      top_layout3.rst 14 (15% kept; repair's own reading)
2026-12-27  distinct_filter   route (3r)       -29.1     n/r      -28.7   n/a       657    n/r        top_layout3.rst 14 (first route, iteration 9; before the in-session repair)
2026-12-27  distinct_filter   route (3r)       n/r       n/r      n/r     n/a       1,448  n/r        top_layout3.rst 14 (second route, iteration 5; stopped)
2026-12-27  verify_store      signoff store12  +25.0     0        +5.5    n/a       0      1,593      partition_signoff.rst 2.11 (PASS, record, rebuilt)
2026-12-27  fingerprint_bank  signoff bank8    +0.3      0        +6.1    n/a       0      4,729      partition_signoff.rst 2.11 (PASS, record, rebuilt)
2026-12-27  distinct_filter   clock tree 3v    -65.0     -366.0   +16.7   n/a       n/a    n/r        top_layout3.rst 15 (dense squares spread)
2026-12-27  distinct_filter   global rt (3v)   -247.2    n/r      +14.7   0         n/a    n/r        top_layout3.rst 15 (repair's reading; test-mode path to the ports)
2026-12-27  distinct_filter   clock tree 3w    -18.7     -81.2    -18.3   n/a       n/a    n/r        top_layout3.rst 15 (ports on the synchronized resets)
2026-12-27  distinct_filter   global rt (3w)   +13.1     n/r      +10.9   0         n/a    n/r        top_layout3.rst 15 (15% kept; repair's own reading)
2026-12-28  distinct_filter   function (RTL)   n/a       n/a      n/a     n/a       n/a    n/a        top3x_function, f07e59d RTL: bench 16/16, coverage 100/100%, mutants 93.3/100% (verification.rst 4.3)
2026-12-28  distinct_filter   clock tree 3x    +26.8     0        -18.4   n/a       n/a    8,795      top_layout3.rst 16 (hold margin 10 ps; 3,709 hold cells)
2026-12-28  distinct_filter   global rt (3x)   +7.6      n/r      +8.4    0         n/a    8,848      top_layout3.rst 16 (15% kept; repair's own reading)
2026-12-28  distinct_filter   route (3x)       +14.3     0        +2.1    n/a       0      8,865      top_layout3.rst 16 (0 markers in both routes; stage report on the extraction)
2026-12-28  distinct_filter   signoff (3x)     +14.3     0        +2.1    n/a       32.9k  8,865      top_layout3.rst 16 (stopped in DRC; routing check: patches dropped, LVS 13 wires)
2026-12-28  distinct_filter   flat (3x)        +6.2      0        -0.7    n/a       n/a    n/a        top_layout3.rst 16 (make check-flat-timing; 13 clock offsets over 30 ps)
==========  ================  ===============  ========  =======  ======  ========  =====  =========  ======================================================

Area is standard-cell area plus macros inside the level (the top's own cells
only). "n/r" means the figure was not read. Overflow 0 at placement means the
placer reported no routing-driven inflation failure; it is judged at global
route.
