Bar 4, router-escan_inner against router-baseline
Band: largest spread over the baseline and 2 seed reruns (router-stock_seed2, router-stock_seed3)

=======================  ===============  ========  =========  =================  =======
figure                   corner           baseline  band       run                verdict
=======================  ===============  ========  =========  =================  =======
setup failing endpoints  slow_1p08V_125C  0         0          0                  pass
setup TNS ns             slow_1p08V_125C  0.000     0.000      0.000              pass
setup WNS ns             slow_1p08V_125C  0.214     0.000      0.143              info
setup failing endpoints  fast_1p32V_m40C  0         0          0                  pass
setup TNS ns             fast_1p32V_m40C  0.000     0.000      0.000              pass
setup WNS ns             fast_1p32V_m40C  1.448     0.000      1.433              info
hold failing endpoints   slow_1p08V_125C  0         0          0                  pass
hold TNS ns              slow_1p08V_125C  0.000     0.000      0.000              pass
hold WNS ns              slow_1p08V_125C  0.390     0.000      0.394              info
hold failing endpoints   fast_1p32V_m40C  0         0          0                  pass
hold TNS ns              fast_1p32V_m40C  0.000     0.000      0.000              pass
hold WNS ns              fast_1p32V_m40C  0.157     0.000      0.163              info
router checker count     all              0         0          2                  fail
router new markers       all                                   2                  fail
DRC count, every rule    all              0         0          0                  pass
DRC new markers          all                                   0                  pass
cell_area_um2            all              981276.5  limit +2%  995940.5 (+1.49%)  pass
=======================  ===============  ========  =========  =================  =======

New markers, which the baseline lacks:
  routing Short/Metal5 at (119.720, 556.540) um
  routing Short/Metal5 at (119.720, 552.540) um

bar 4: not met: router checker count; router new markers
