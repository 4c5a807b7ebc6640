Bar 4, router-escan_inner against router-baseline
Band: largest spread over the baseline and 0 seed reruns

=======================  ===============  ========  =========  =================  =======
figure                   corner           baseline  band       run                verdict
=======================  ===============  ========  =========  =================  =======
setup failing endpoints  slow_1p08V_125C  0         0          0                  pass
setup TNS ns             slow_1p08V_125C  0.000     0.000      0.000              pass
setup WNS ns             slow_1p08V_125C  0.022     0.000      0.107              info
setup failing endpoints  fast_1p32V_m40C  0         0          0                  pass
setup TNS ns             fast_1p32V_m40C  0.000     0.000      0.000              pass
setup WNS ns             fast_1p32V_m40C  1.440     0.000      1.435              info
hold failing endpoints   slow_1p08V_125C  0         0          0                  pass
hold TNS ns              slow_1p08V_125C  0.000     0.000      0.000              pass
hold WNS ns              slow_1p08V_125C  0.372     0.000      0.353              info
hold failing endpoints   fast_1p32V_m40C  0         0          0                  pass
hold TNS ns              fast_1p32V_m40C  0.000     0.000      0.000              pass
hold WNS ns              fast_1p32V_m40C  0.162     0.000      0.149              info
router checker count     all              0         0          0                  pass
router new markers       all                                   0                  pass
DRC count, every rule    all              0         0          0                  pass
DRC new markers          all                                   0                  pass
cell_area_um2            all              986289.7  limit +2%  993636.2 (+0.74%)  pass
=======================  ===============  ========  =========  =================  =======

bar 4: met
