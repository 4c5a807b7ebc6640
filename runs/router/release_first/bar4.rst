Bar 4, router-escan_inner against router-baseline
Band: largest spread over the baseline and 2 seed reruns (router-stock_seed2, router-stock_seed3)

=======================  ===============  ========  =========  =================  =======
figure                   corner           baseline  band       run                verdict
=======================  ===============  ========  =========  =================  =======
setup failing endpoints  slow_1p08V_125C  49        0          6                  pass
setup TNS ns             slow_1p08V_125C  -9.151    0.000      -0.610             pass
setup WNS ns             slow_1p08V_125C  -0.439    0.000      -0.235             pass
setup failing endpoints  fast_1p32V_m40C  0         0          0                  pass
setup TNS ns             fast_1p32V_m40C  0.000     0.000      0.000              pass
setup WNS ns             fast_1p32V_m40C  1.870     0.000      1.843              info
hold failing endpoints   slow_1p08V_125C  0         0          0                  pass
hold TNS ns              slow_1p08V_125C  0.000     0.000      0.000              pass
hold WNS ns              slow_1p08V_125C  0.065     0.000      0.055              info
hold failing endpoints   fast_1p32V_m40C  0         0          0                  pass
hold TNS ns              fast_1p32V_m40C  0.000     0.000      0.000              pass
hold WNS ns              fast_1p32V_m40C  0.044     0.000      0.049              info
router checker count     all              0         0          0                  pass
router new markers       all                                   0                  pass
DRC count, every rule    all              0         0          0                  pass
DRC new markers          all                                   0                  pass
cell_area_um2            all              953868.2  limit +2%  960381.9 (+0.68%)  pass
=======================  ===============  ========  =========  =================  =======

bar 4: met
