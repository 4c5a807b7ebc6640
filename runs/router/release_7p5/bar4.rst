Bar 4, router-escan_inner against router-baseline
Band: largest spread over the baseline and 2 seed reruns (router-stock_seed2, router-stock_seed3)

=======================  ===============  ========  =========  =================  =======
figure                   corner           baseline  band       run                verdict
=======================  ===============  ========  =========  =================  =======
setup failing endpoints  slow_1p08V_125C  2         0          0                  pass
setup TNS ns             slow_1p08V_125C  -0.031    0.000      0.000              pass
setup WNS ns             slow_1p08V_125C  -0.021    0.000      0.141              info
setup failing endpoints  fast_1p32V_m40C  0         0          0                  pass
setup TNS ns             fast_1p32V_m40C  0.000     0.000      0.000              pass
setup WNS ns             fast_1p32V_m40C  1.774     0.000      1.554              info
hold failing endpoints   slow_1p08V_125C  6         0          0                  pass
hold TNS ns              slow_1p08V_125C  -0.164    0.000      0.000              pass
hold WNS ns              slow_1p08V_125C  -0.046    0.000      0.076              info
hold failing endpoints   fast_1p32V_m40C  7         0          0                  pass
hold TNS ns              fast_1p32V_m40C  -0.127    0.000      0.000              pass
hold WNS ns              fast_1p32V_m40C  -0.044    0.000      0.038              info
router checker count     all              0         0          0                  pass
router new markers       all                                   0                  pass
DRC count, every rule    all              0         0          0                  pass
DRC new markers          all                                   0                  pass
cell_area_um2            all              979587.3  limit +2%  984252.1 (+0.48%)  pass
=======================  ===============  ========  =========  =================  =======

bar 4: met
