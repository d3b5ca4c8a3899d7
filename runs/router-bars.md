Written by `python3 -m pdnaugment.bars` from the judged runs under build/signoff/full.

| bar | where | figures | verdict | decided by |
| --- | --- | --- | --- | --- |
| drop 25% below start | func-zero VDD | 34.6 -> 19.2 mV (44.5%) | met |  |
| drop below baseline | func-zero VDD | 19.2 vs 22.3 mV | met |  |
| drop 25% below start | func-zero VSS | 38.3 -> 20.0 mV (47.8%) | met |  |
| drop below baseline | func-zero VSS | 20.0 vs 28.7 mV | met |  |
| cells over budget | func-zero | 0 cells over 33.2 mV, worst 23.9 mV | met |  |
| drop 25% below start | func-upper VDD | 47.8 -> 26.4 mV (44.8%) | met |  |
| drop below baseline | func-upper VDD | 26.4 vs 30.8 mV | met |  |
| drop 25% below start | func-upper VSS | 53.2 -> 27.4 mV (48.5%) | met |  |
| drop below baseline | func-upper VSS | 27.4 vs 39.8 mV | met |  |
| cells over budget | func-upper | 0 cells over 33.2 mV, worst 32.0 mV | met |  |
| drop 25% below start | aux-zero VDD | 34.8 -> 19.9 mV (42.8%) | met |  |
| drop below baseline | aux-zero VDD | 19.9 vs 22.4 mV | met |  |
| drop 25% below start | aux-zero VSS | 33.2 -> 17.2 mV (48.2%) | met |  |
| drop below baseline | aux-zero VSS | 17.2 vs 24.8 mV | met |  |
| cells over budget | aux-zero | 0 cells over 33.2 mV, worst 23.4 mV | met |  |
| drop 25% below start | aux-upper VDD | 48.0 -> 27.2 mV (43.3%) | met |  |
| drop below baseline | aux-upper VDD | 27.2 vs 30.9 mV | met |  |
| drop 25% below start | aux-upper VSS | 48.0 -> 24.6 mV (48.7%) | met |  |
| drop below baseline | aux-upper VSS | 24.6 vs 36.0 mV | met |  |
| cells over budget | aux-upper | 0 cells over 33.2 mV, worst 31.7 mV | met |  |
| timing | hold/aux/FF | worst 0.011197 -> 0.011549 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/SS | worst 0.028375 -> 0.028926 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/aux/TT | worst 0.017606 -> 0.018197 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/FF | worst 0.011197 -> 0.011549 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/SS | worst 0.028375 -> 0.028926 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | hold/func/TT | worst 0.017606 -> 0.018197 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/aux/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/FF | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/SS | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | min_period/func/TT | worst 0.693 -> 0.693 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/FF | worst 0.037564 -> 0.037478 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/SS | worst 0.080331 -> 0.080476 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/aux/TT | worst 0.054102 -> 0.053237 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/FF | worst 0.037564 -> 0.037478 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/SS | worst 0.080331 -> 0.080476 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_hold/func/TT | worst 0.054102 -> 0.053237 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/FF | worst 0.20308 -> 0.20269 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/SS | worst 0.005049 -> 0.005321 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/aux/TT | worst 0.14128 -> 0.1407 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/FF | worst 0.20308 -> 0.20269 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/SS | worst 0.005049 -> 0.00532 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | output_setup/func/TT | worst 0.14128 -> 0.1407 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/FF | worst 0.35955 -> 0.35957 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/SS | worst 0.33969 -> 0.33967 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/aux/TT | worst 0.35318 -> 0.35315 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/FF | worst 0.36011 -> 0.36013 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/SS | worst 0.34002 -> 0.33998 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | pulse_width/func/TT | worst 0.35382 -> 0.35381 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/FF | worst 0.47551 -> 0.47493 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/SS | worst 0.2763 -> 0.27587 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/aux/TT | worst 0.41685 -> 0.4162 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/FF | worst 0.47551 -> 0.47493 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/SS | worst 0.2763 -> 0.27587 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | recovery/func/TT | worst 0.41685 -> 0.4162 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/FF | worst 0.013559 -> 0.013391 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/SS | worst 0.055963 -> 0.055818 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/aux/TT | worst 0.0271 -> 0.026938 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/FF | worst 0.013559 -> 0.013391 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/SS | worst 0.055963 -> 0.055818 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | removal/func/TT | worst 0.0271 -> 0.026938 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/FF | worst 0.28521 -> 0.28503 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/aux/SS | worst -0.012657 -> -0.012149 ns, TNS -0.02628 -> -0.02243 ns, failing 6 -> 4 | met | every rule holds |
| timing | setup/aux/TT | worst 0.21416 -> 0.21448 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/FF | worst 0.28521 -> 0.28503 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |
| timing | setup/func/SS | worst -0.012657 -> -0.012149 ns, TNS -0.02628 -> -0.02243 ns, failing 6 -> 4 | met | every rule holds |
| timing | setup/func/TT | worst 0.21416 -> 0.21448 ns, TNS 0 -> 0 ns, failing 0 -> 0 | met | every rule holds |

| proof | cells | status | figures |
| --- | --- | --- | --- |
| none | 0 | no cell over the block budget in the tool's model | |

unfixable cells listed from judged proofs: none (at most 4)

bars: 68 met, 0 missed
