Written by `python3 -m pdnaugment.bars` from the judged runs under build/signoff/rev.

| bar | where | figures | verdict | decided by |
| --- | --- | --- | --- | --- |
| drop 25% below start | func-zero VDD | 34.4 -> 16.9 mV (50.9%) | met |  |
| drop below baseline | func-zero VDD | 16.9 vs 22.6 mV | met |  |
| drop 25% below start | func-zero VSS | 37.5 -> 20.4 mV (45.6%) | met |  |
| drop below baseline | func-zero VSS | 20.4 vs 27.3 mV | met |  |
| cells over budget | func-zero | 0 cells over 33.2 mV, worst 23.6 mV | met |  |
| drop 25% below start | func-upper VDD | 47.8 -> 23.2 mV (51.5%) | met |  |
| drop below baseline | func-upper VDD | 23.2 vs 31.3 mV | met |  |
| drop 25% below start | func-upper VSS | 52.4 -> 28.3 mV (46.0%) | met |  |
| drop below baseline | func-upper VSS | 28.3 vs 38.3 mV | met |  |
| cells over budget | func-upper | 0 cells over 33.2 mV, worst 33.1 mV | met |  |
| drop 25% below start | aux-zero VDD | 34.6 -> 17.4 mV (49.7%) | met |  |
| drop below baseline | aux-zero VDD | 17.4 vs 22.7 mV | met |  |
| drop 25% below start | aux-zero VSS | 34.0 -> 18.4 mV (45.9%) | met |  |
| drop below baseline | aux-zero VSS | 18.4 vs 24.7 mV | met |  |
| cells over budget | aux-zero | 0 cells over 33.2 mV, worst 21.7 mV | met |  |
| drop 25% below start | aux-upper VDD | 48.1 -> 23.7 mV (50.7%) | met |  |
| drop below baseline | aux-upper VDD | 23.7 vs 31.4 mV | met |  |
| drop 25% below start | aux-upper VSS | 48.9 -> 26.3 mV (46.2%) | met |  |
| drop below baseline | aux-upper VSS | 26.3 vs 35.8 mV | met |  |
| cells over budget | aux-upper | 0 cells over 33.2 mV, worst 30.7 mV | met |  |
| timing | hold/aux/FF | worst 0.008942 -> 0.008775 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/SS | worst 0.024888 -> 0.02648 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/TT | worst 0.016631 -> 0.017696 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/FF | worst 0.008942 -> 0.008775 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/SS | worst 0.024888 -> 0.02648 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/TT | worst 0.016631 -> 0.017696 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/FF | worst 0.04133 -> 0.041307 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/SS | worst 0.089419 -> 0.088765 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/TT | worst 0.05949 -> 0.059297 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/FF | worst 0.04133 -> 0.041307 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/SS | worst 0.089419 -> 0.088765 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/TT | worst 0.05949 -> 0.059297 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/FF | worst 0.21199 -> 0.21188 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/SS | worst 0.002162 -> 0.001882 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/TT | worst 0.14771 -> 0.14776 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/FF | worst 0.21199 -> 0.21188 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/SS | worst 0.002162 -> 0.001882 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/TT | worst 0.14771 -> 0.14776 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/FF | worst 0.35911 -> 0.35905 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/SS | worst 0.34163 -> 0.34169 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/TT | worst 0.3533 -> 0.35326 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/FF | worst 0.35909 -> 0.35904 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/SS | worst 0.34294 -> 0.34299 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/TT | worst 0.35357 -> 0.35354 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/FF | worst 0.49278 -> 0.49244 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/SS | worst 0.30973 -> 0.3094 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/TT | worst 0.44698 -> 0.44625 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/FF | worst 0.49278 -> 0.49244 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/SS | worst 0.30973 -> 0.3094 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/TT | worst 0.44698 -> 0.44625 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/FF | worst 0.018218 -> 0.018204 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/SS | worst 0.053245 -> 0.053242 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/TT | worst 0.029114 -> 0.029112 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/FF | worst 0.018218 -> 0.018204 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/SS | worst 0.053245 -> 0.053242 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/TT | worst 0.029114 -> 0.029112 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/FF | worst 0.2782 -> 0.2782 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/SS | worst -0.002265 -> -0.001362 ns, TNS -0.0053 -> -0.001838 ns, failing 4 -> 3 | met | every rule holds |
| timing | setup/aux/TT | worst 0.21473 -> 0.21443 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/FF | worst 0.2782 -> 0.2782 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/SS | worst -0.002265 -> -0.001362 ns, TNS -0.0053 -> -0.001838 ns, failing 4 -> 3 | met | every rule holds |
| timing | setup/func/TT | worst 0.21473 -> 0.21443 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |

no proof index given, so no cell is listed unfixable

bars: 68 met, 0 missed
