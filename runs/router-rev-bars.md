Written by `python3 -m pdnaugment.bars` from the judged runs under build/signoff/rev (reapply at commit 83bfbd5).

| bar | where | figures | verdict | decided by |
| --- | --- | --- | --- | --- |
| drop 25% below start | func-zero VDD | 34.4 -> 18.0 mV (47.7%) | met |  |
| drop below baseline | func-zero VDD | 18.0 vs 22.6 mV | met |  |
| drop 25% below start | func-zero VSS | 37.5 -> 21.8 mV (41.9%) | met |  |
| drop below baseline | func-zero VSS | 21.8 vs 27.3 mV | met |  |
| cells over budget | func-zero | 0 cells over 33.2 mV, worst 25.4 mV | met |  |
| drop 25% below start | func-upper VDD | 47.8 -> 24.9 mV (47.9%) | met |  |
| drop below baseline | func-upper VDD | 24.9 vs 31.3 mV | met |  |
| drop 25% below start | func-upper VSS | 52.4 -> 30.0 mV (42.7%) | met |  |
| drop below baseline | func-upper VSS | 30.0 vs 38.3 mV | met |  |
| cells over budget | func-upper | 107 cells over 33.2 mV, worst 34.5 mV at clkbuf_5_0__f_clk_router | MISSED |  |
| drop 25% below start | aux-zero VDD | 34.6 -> 18.5 mV (46.5%) | met |  |
| drop below baseline | aux-zero VDD | 18.5 vs 22.7 mV | met |  |
| drop 25% below start | aux-zero VSS | 34.0 -> 19.8 mV (41.8%) | met |  |
| drop below baseline | aux-zero VSS | 19.8 vs 24.7 mV | met |  |
| cells over budget | aux-zero | 0 cells over 33.2 mV, worst 23.2 mV | met |  |
| drop 25% below start | aux-upper VDD | 48.1 -> 25.4 mV (47.2%) | met |  |
| drop below baseline | aux-upper VDD | 25.4 vs 31.4 mV | met |  |
| drop 25% below start | aux-upper VSS | 48.9 -> 28.0 mV (42.7%) | met |  |
| drop below baseline | aux-upper VSS | 28.0 vs 35.8 mV | met |  |
| cells over budget | aux-upper | 0 cells over 33.2 mV, worst 32.3 mV | met |  |
| timing | hold/aux/FF | worst 0.008942 -> 0.00883 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/SS | worst 0.024888 -> 0.026581 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/TT | worst 0.016631 -> 0.017851 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/FF | worst 0.008942 -> 0.00883 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/SS | worst 0.024888 -> 0.026581 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/TT | worst 0.016631 -> 0.017851 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/FF | worst 0.04133 -> 0.041314 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/SS | worst 0.089419 -> 0.088464 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/TT | worst 0.05949 -> 0.059178 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/FF | worst 0.04133 -> 0.041314 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/SS | worst 0.089419 -> 0.088464 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/TT | worst 0.05949 -> 0.059178 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/FF | worst 0.21199 -> 0.21195 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/SS | worst 0.002162 -> 0.001947 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/TT | worst 0.14771 -> 0.14771 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/FF | worst 0.21199 -> 0.21195 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/SS | worst 0.002162 -> 0.001947 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/TT | worst 0.14771 -> 0.14771 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/FF | worst 0.35911 -> 0.35906 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/SS | worst 0.34163 -> 0.34168 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/TT | worst 0.3533 -> 0.35327 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/FF | worst 0.35909 -> 0.35905 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/SS | worst 0.34294 -> 0.34297 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/TT | worst 0.35357 -> 0.35355 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/FF | worst 0.49278 -> 0.49242 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/SS | worst 0.30973 -> 0.30957 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/TT | worst 0.44698 -> 0.44628 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/FF | worst 0.49278 -> 0.49242 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/SS | worst 0.30973 -> 0.30957 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/TT | worst 0.44698 -> 0.44628 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/FF | worst 0.018218 -> 0.018151 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/SS | worst 0.053245 -> 0.053129 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/TT | worst 0.029114 -> 0.029036 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/FF | worst 0.018218 -> 0.018151 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/SS | worst 0.053245 -> 0.053129 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/TT | worst 0.029114 -> 0.029036 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/FF | worst 0.2782 -> 0.27786 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/SS | worst -0.002265 -> -0.001308 ns, TNS -0.0053 -> -0.001581 ns, failing 4 -> 3 | met | every rule holds |
| timing | setup/aux/TT | worst 0.21473 -> 0.21418 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/FF | worst 0.2782 -> 0.27786 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/SS | worst -0.002265 -> -0.001308 ns, TNS -0.0053 -> -0.001581 ns, failing 4 -> 3 | met | every rule holds |
| timing | setup/func/TT | worst 0.21473 -> 0.21418 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |

no proof index given, so no cell is listed unfixable

bars: 67 met, 1 missed
