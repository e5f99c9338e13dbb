# Planted faults, first run of the committed table

The table `tests/cases/planted_faults.csv` was drawn with seed 1, one row per pool for the
constraints, SDRAM, SECDED and voter pools, and committed before this run.

```
python3 scripts/plant_faults.py run --table tests/cases/planted_faults.csv --build build/faults
```

Every check passed first on an unmodified copy, then failed on its planted fault.

| Row | Pool | Fault | Result | Time |
|---|---|---|---|---|
| F01 | constraints | LOCATE of `emmc_dat[70]` moved from AB30 to P1 | caught by check_lpf.py | 0 s |
| F02 | sdram | `==` to `!=` in the scrub-check phase test | caught by the SDRAM unit test | 54 s |
| F03 | secded | weight-3 column test negated in `hsiao_columns` | caught by the SECDED test | 38 s |
| F04 | vote | `a & c` to `a \| c` in `tmr_vote` | caught by check_tmr.py on the register block | 44 s |

Wall time was 92 s with 4 jobs. An earlier throwaway table showed that faults drawn from the
copy modules of the register block are not caught by the netlist check, because the listed
operators cannot break the vote from those lines; those rows were marked equivalent there, and
the vote pool was added so that the TMR check has lines it does cover.
