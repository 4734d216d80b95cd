python3 eco/cones.py --release build/synth/pjd.v --patched build/eco/synth/pjd.v --liberty build/lib/sg13g2_stdcell_slow_1p08V_125C.lib /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib --macro RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist --scan-swap sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 --expect 'reg:u_lane_gen\[\d\]\.u_lane\.u_fetch\.(req_q|len_q\[\d\]|urgent_q|stale_q):D' 'reg:u_lane_gen\[\d\]\.u_lane\.u_fetch\.left_q\[\d+\]:(D|CLK|RESET_B)' --conflicts 10000 --undecided keep --added 'eco_*' '*u_fetch.left_q*' '*u_decode.extra_q*'
a5bfaa640a9aad7f2adeb68b8ecc8ecbfe7562d74dd3bea171a0bc50814d1d69  build/synth/pjd.v
b844506a4dade92bd0418f1270ffe21b118cf5fd070c2852b5427e43e0562afa  build/eco/synth/pjd.v
8d502df5a93f498210d9916b86c0b333c937789067f1860e075ac96d7cb437ef  build/pnr/8_eco.v
db71b998a66a17bf35241eee9cdd37f827449cfbc8388e09e0625b2c17bfcf31  eco/cones.py
07bf13dbfd847797509d980c3f7fe75765ede02f7cfdffe8f78a565366696619  eco/prove.py
864a40a03bd1adeb9d7bc01ccd6055bf4f78738354a90488ff2b990cf150cf46  build/lib/sg13g2_stdcell_slow_1p08V_125C.lib
c09bbbe341c8ce701933d645198a4045e2cb53f5621842534722876e8243cb40  /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
363a49c4905e0899b1391903b16a37a18ba9db9cafa627f6fc4d9bc6f9e01db0  /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
c314f2b5db3cca9355548ce4b0eddbe98c006690221a1b661e2f5880e5ad8294  tests/requirements.txt
3963a6c00dd18e9b846932dc442eb298e92d19c91802688237c8dfcdd8c834a1  /usr/local/bin/yosys-abc
