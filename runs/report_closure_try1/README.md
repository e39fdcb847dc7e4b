# Quality report closure, first try

RTL of commit `73d8db9` (the quality report, the deep readout reader and the
early hand-out after a transmit flush), constraints unchanged. Command:

```
make -k -j4 PNR_THREADS=2 PNR_TIMEOUT=5400 build/top/pnr/seed{1,2,3,4}/summary.txt
```

Synthesis: 33,753 LUT, 31,401 FF, 416 LUT RAM writes, 152 EBR, 92 MULT18.
Seeds 1, 2 and 4 routed in about 13 minutes each; seed 3's router2 did not
converge (overuse rising past 15,000 wires at iteration 55) and was stopped
by its time-out.

```
seed   core_clk  reg_clk  rx_clk  tx_clk
1      93.68     85.30    174.19  201.4
2      91.88     99.63    173.85  -
4      94.78     86.30    190.40  -
```

(`tx_clk` of seeds 2 and 4 was not copied into this record; nextpnr
reported it met.) Seed 1 placed 35,596 LUT. Its crossing check failed on 48
cells of the statistics unit's count LUT RAM, which reads, adds one and
writes back; the check counted the RAM's write port as a combinational
input. Commit `054717e` fixes the check, and run again on the same dump it
passes with every crossing met.

Worst `core_clk` paths (path census, seed 1, then seeds 2 and 4):

```
   10.68     0    42  10.28  u_core_engine.commit_set_q[0] -> u_core_engine.part_next.M
    9.93     4    16   8.80  u_core_engine.link_up -> u_core_engine.u_reader_1.rd_desc_num.CE
    9.81     6    16   8.33  g_lane[1].u_stats_select.rp_valid -> u_report_writer.code.DI
    9.75     2    16   8.99  u_core_engine.ro_al -> u_core_engine.u_out.report_num.CE
   10.89     0     2  10.49  g_lane[0].u_stats_select.mt_valid -> g_lane[0].u_stats_select.sel_e2.CE
   10.56     4    18   9.44  u_core_engine.calset_i -> u_core_engine.link_up.M
```

The misses are routes of 8 to 10.5 ns on nets that cross the die: the
selection register enable of the statistics unit, the report read path into
the report writer (which the specification asks to be registered at each
region boundary), the report set and sounding number registers of the
output sequencer and the readout reader's enables. They are the next fixes;
none was made in this try.

![seed 1 placement](placement_seed1.png)
