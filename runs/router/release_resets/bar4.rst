Bar 4, router-escan_inner against router-baseline
Band: largest spread over the baseline and 2 seed reruns (router-stock_seed2, router-stock_seed3)

=======================  ===============  ========  =========  =================  =======
figure                   corner           baseline  band       run                verdict
=======================  ===============  ========  =========  =================  =======
setup failing endpoints  slow_1p08V_125C  14        0          9                  pass
setup TNS ns             slow_1p08V_125C  -4.194    0.000      -0.944             pass
setup WNS ns             slow_1p08V_125C  -0.610    0.000      -0.245             pass
setup failing endpoints  fast_1p32V_m40C  0         0          0                  pass
setup TNS ns             fast_1p32V_m40C  0.000     0.000      0.000              pass
setup WNS ns             fast_1p32V_m40C  1.399     0.000      1.417              info
hold failing endpoints   slow_1p08V_125C  0         0          0                  pass
hold TNS ns              slow_1p08V_125C  0.000     0.000      0.000              pass
hold WNS ns              slow_1p08V_125C  0.396     0.000      0.350              info
hold failing endpoints   fast_1p32V_m40C  0         0          0                  pass
hold TNS ns              fast_1p32V_m40C  0.000     0.000      0.000              pass
hold WNS ns              fast_1p32V_m40C  0.147     0.000      0.136              info
router checker count     all              0         0          0                  pass
router new markers       all                                   0                  pass
DRC count, every rule    all              0         0          0                  pass
DRC new markers          all                                   0                  pass
cell_area_um2            all              983047.4  limit +2%  991888.9 (+0.90%)  pass
=======================  ===============  ========  =========  =================  =======

bar 4: met
