Written by `python3 -m pdnaugment.bars` from the judged runs under build/signoff/rev (reapply at commit a0a87d4, kept in build/signoff/rev-a0a87d4).

| bar | where | figures | verdict | decided by |
| --- | --- | --- | --- | --- |
| drop 25% below start | func-zero VDD | 34.4 -> 18.0 mV (47.7%) | met |  |
| drop below baseline | func-zero VDD | 18.0 vs 22.6 mV | met |  |
| drop 25% below start | func-zero VSS | 37.5 -> 22.7 mV (39.5%) | met |  |
| drop below baseline | func-zero VSS | 22.7 vs 27.3 mV | met |  |
| cells over budget | func-zero | 0 cells over 33.2 mV, worst 26.3 mV | met |  |
| drop 25% below start | func-upper VDD | 47.8 -> 24.7 mV (48.3%) | met |  |
| drop below baseline | func-upper VDD | 24.7 vs 31.3 mV | met |  |
| drop 25% below start | func-upper VSS | 52.4 -> 31.3 mV (40.3%) | met |  |
| drop below baseline | func-upper VSS | 31.3 vs 38.3 mV | met |  |
| cells over budget | func-upper | 627 cells over 33.2 mV, worst 35.8 mV at clkbuf_5_0__f_clk_router | MISSED |  |
| drop 25% below start | aux-zero VDD | 34.6 -> 18.5 mV (46.5%) | met |  |
| drop below baseline | aux-zero VDD | 18.5 vs 22.7 mV | met |  |
| drop 25% below start | aux-zero VSS | 34.0 -> 20.6 mV (39.4%) | met |  |
| drop below baseline | aux-zero VSS | 20.6 vs 24.7 mV | met |  |
| cells over budget | aux-zero | 0 cells over 33.2 mV, worst 24.0 mV | met |  |
| drop 25% below start | aux-upper VDD | 48.1 -> 25.2 mV (47.6%) | met |  |
| drop below baseline | aux-upper VDD | 25.2 vs 31.4 mV | met |  |
| drop 25% below start | aux-upper VSS | 48.9 -> 29.1 mV (40.5%) | met |  |
| drop below baseline | aux-upper VSS | 29.1 vs 35.8 mV | met |  |
| cells over budget | aux-upper | 1 cells over 33.2 mV, worst 33.4 mV at clkbuf_5_0__f_clk_router | MISSED |  |
| timing | hold/aux/FF | worst 0.008942 -> 0.008975 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/SS | worst 0.024888 -> 0.026445 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/TT | worst 0.016631 -> 0.017741 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/FF | worst 0.008942 -> 0.008975 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/SS | worst 0.024888 -> 0.026445 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/TT | worst 0.016631 -> 0.017741 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/FF | worst 0.04133 -> 0.041812 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/SS | worst 0.089419 -> 0.088585 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/TT | worst 0.05949 -> 0.059314 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/FF | worst 0.04133 -> 0.041812 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/SS | worst 0.089419 -> 0.088585 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/TT | worst 0.05949 -> 0.059314 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/FF | worst 0.21199 -> 0.21194 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/SS | worst 0.002162 -> 0.001778 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/TT | worst 0.14771 -> 0.14771 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/FF | worst 0.21199 -> 0.21194 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/SS | worst 0.002162 -> 0.001778 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/TT | worst 0.14771 -> 0.14771 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/FF | worst 0.35911 -> 0.35904 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/SS | worst 0.34163 -> 0.34167 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/TT | worst 0.3533 -> 0.35325 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/FF | worst 0.35909 -> 0.35903 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/SS | worst 0.34294 -> 0.34297 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/TT | worst 0.35357 -> 0.35353 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/FF | worst 0.49278 -> 0.49234 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/SS | worst 0.30973 -> 0.30956 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/TT | worst 0.44698 -> 0.44624 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/FF | worst 0.49278 -> 0.49234 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/SS | worst 0.30973 -> 0.30956 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/TT | worst 0.44698 -> 0.44624 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/FF | worst 0.018218 -> 0.018151 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/SS | worst 0.053245 -> 0.053133 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/TT | worst 0.029114 -> 0.029036 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/FF | worst 0.018218 -> 0.018151 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/SS | worst 0.053245 -> 0.053133 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/TT | worst 0.029114 -> 0.029036 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/FF | worst 0.2782 -> 0.27787 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/SS | worst -0.002265 -> -0.001992 ns, TNS -0.0053 -> -0.004187 ns, failing 4 -> 4 | met | every rule holds |
| timing | setup/aux/TT | worst 0.21473 -> 0.21419 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/FF | worst 0.2782 -> 0.27787 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/SS | worst -0.002265 -> -0.001992 ns, TNS -0.0053 -> -0.004187 ns, failing 4 -> 4 | met | every rule holds |
| timing | setup/func/TT | worst 0.21473 -> 0.21419 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |

no proof index given, so no cell is listed unfixable

bars: 66 met, 2 missed
