Bar 4, router-escan_inner against router-baseline
Band: largest spread over the baseline and 2 seed reruns (router-stock_seed2, router-stock_seed3)

=======================  ===============  ========  =========  ==================  =======
figure                   corner           baseline  band       run                 verdict
=======================  ===============  ========  =========  ==================  =======
setup failing endpoints  slow_1p08V_125C  0         0          0                   pass
setup TNS ns             slow_1p08V_125C  0.000     0.000      0.000               pass
setup WNS ns             slow_1p08V_125C  0.259     0.000      0.290               info
setup failing endpoints  fast_1p32V_m40C  0         0          0                   pass
setup TNS ns             fast_1p32V_m40C  0.000     0.000      0.000               pass
setup WNS ns             fast_1p32V_m40C  1.377     0.000      1.422               info
hold failing endpoints   slow_1p08V_125C  0         0          0                   pass
hold TNS ns              slow_1p08V_125C  0.000     0.000      0.000               pass
hold WNS ns              slow_1p08V_125C  0.270     0.000      0.252               info
hold failing endpoints   fast_1p32V_m40C  0         0          0                   pass
hold TNS ns              fast_1p32V_m40C  0.000     0.000      0.000               pass
hold WNS ns              fast_1p32V_m40C  0.117     0.000      0.111               info
router checker count     all              0         0          0                   pass
router new markers       all                                   0                   pass
DRC count, every rule    all              0         0          0                   pass
DRC new markers          all                                   0                   pass
cell_area_um2            all              991235.8  limit +2%  1000790.4 (+0.96%)  pass
=======================  ===============  ========  =========  ==================  =======

bar 4: met
