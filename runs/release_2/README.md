# Second release

The release run of the quality report's release, from a clean clone of
commit `4b5cd3c` (RTL of `9952ad3`) with an empty build folder:

```
git clone <repository> batzen-release && cd batzen-release
make release PNR_THREADS=2 PNR_TIMEOUT=2700
```

Exit status 0 in 86 min 9 s of wall time. `.ci/run` ran on another clone on
the same machine during the first 28 minutes.

## Simulations

- `tb/top/run --full`: `full_sounding`, `full_two_soundings`,
  `full_spread`, `full_paced`, `full_paced_locked` and `full_window_max`
  pass, and the rates table has 105 figures, each within its limit.

```
full_sounding       0c00  link_busy_us          703.147  <= 703.157   met
full_sounding       0c00  latency_us            359.496  <= 1000.000  met
full_sounding       0c00  report_latency_us     360.883  <= 1000.000  met
full_sounding       0c00  report_after_last_us  1.387
full_two_soundings  0d01  latency_us            359.494  <= 1000.000  met
full_two_soundings  0d01  report_latency_us     360.880  <= 1000.000  met
full_spread         0e01  latency_us            216.760  <= 1000.000  met
full_spread         0e01  report_latency_us     218.147  <= 1000.000  met
rates: 105 figures, 0 failures
```

  A sounding takes 703.147 us of link for its output blocks and its report
  follows 1.387 us later, 704.53 us in all.
- `tb/top/run_icarus` (four-state): `PASS tb_top_x`, 15,354 alarm checks.
- `tb/top/run_netlist` on the synthesized netlist: `smoke` passes, 265
  output blocks of which 1 is a report, all 265 matched.

## Synthesis

33,897 LUT (26,609 LUT4, 2,812 carry pairs), 31,750 FF, 416 LUT RAM writes,
152 EBR, 92 MULT18. The netlist is byte for byte the one of round 3 of the
run record "Quality report closure, second try".

## Place and route

```
seed      core_clk       reg_clk        rx_clk        tx_clk  result
5            106.0          94.8         163.3         182.1  met
6            104.8          88.9         165.5         205.2  met
1                -             -             -             -  FAILED
2                -             -             -             -  FAILED
committed seed met, 1 of 3 other seeds met
```

Seeds 5 and 6 give the figures of the closure run, with no hold violation
and the crossing and delay checks passing. Seeds 1 and 2 were ended by the
2,700 s time-out while router2's overuse stayed high (5,789 wires at
iteration 36 and 5,131 at iteration 52), so they have no report, crossing
or delay result. The placement of seed 5 is the picture of the closure run
record.

## Bitstream

`ecppack --compress` of seed 5: 1,337,304 bytes (not committed).
