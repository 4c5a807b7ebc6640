Bar 4, router-escan_inner against router-baseline
Band: largest spread over the baseline and 1 seed rerun (router-stock_seed3)

=======================  ===============  ========  =========  =================  =======
figure                   corner           baseline  band       run                verdict
=======================  ===============  ========  =========  =================  =======
setup failing endpoints  slow_1p08V_125C  0         0          0                  pass
setup TNS ns             slow_1p08V_125C  0.000     0.000      0.000              pass
setup WNS ns             slow_1p08V_125C  0.115     0.000      0.103              info
setup failing endpoints  fast_1p32V_m40C  0         0          0                  pass
setup TNS ns             fast_1p32V_m40C  0.000     0.000      0.000              pass
setup WNS ns             fast_1p32V_m40C  1.884     0.000      1.872              info
hold failing endpoints   slow_1p08V_125C  0         0          0                  pass
hold TNS ns              slow_1p08V_125C  0.000     0.000      0.000              pass
hold WNS ns              slow_1p08V_125C  0.023     0.000      0.074              info
hold failing endpoints   fast_1p32V_m40C  0         0          0                  pass
hold TNS ns              fast_1p32V_m40C  0.000     0.000      0.000              pass
hold WNS ns              fast_1p32V_m40C  0.035     0.000      0.046              info
router checker count     all              0         0          0                  pass
router new markers       all                                   0                  pass
DRC count, every rule    all              0         0          0                  pass
DRC new markers          all                                   0                  pass
cell_area_um2            all              972415.0  limit +2%  982381.5 (+1.02%)  pass
=======================  ===============  ========  =========  =================  =======

bar 4: met
