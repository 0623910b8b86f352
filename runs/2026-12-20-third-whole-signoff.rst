Third whole sign-off
====================

The flow of the run record Clock tree on extraction estimates was rebuilt from the frozen RTL to the ECO's
GDS with ``make signoff`` at commit 800d439, and the sign-off command ran whole on it in 44 minutes on 8
cores. It failed three checks::

   FAIL  electrical   11 of 19 items passed, 613 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst max_cap27527/A 2.535 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst max_cap27567/X 391.7 fF (at most 300), max_cap27207/X 384.6 fF (at most 300)
   FAIL  clocks       11 of 13 items passed, 1305 s
           fail slew/func/typ_1p20V_25C: 158 ps (at most 150), u_hist.gen_bank[1].u_bank.write_data[20]$_DFF_P_/CLK; 8 of 13540 pins over
   FAIL  record       20 of 22 items passed, 0 s
           fail setup_slack_ns: 0.5027, recorded as 0.12949 (within 0.157)
   SIGNOFF FAIL maracas_wfr (not signed off): 27 passed; failed: clocks, electrical, record

Every other check passed: setup +0.503 / +1.523 / +1.702 ns and hold +0.164 / +0.099 / +0.042 ns at slow,
typical and fast, the same in shift, DRC 0, LVS clean, IR drop 0.10%, power 103.3 mW.

Cause
-----

- Electrical: the five pins sit on three nets from the coefficient store to lane 2, which run round the two
  record buffers at the west edge. Repair had split them with sg13g2_buf_1 cells, whose limit is 0.3 pF. The
  router's extraction read 0.35 pF on the worst, so the ECO's own count showed 4 misses, but its
  repair_design works from estimates and never saw them. Sign-off reads 12% more capacitance at slow.
- Clocks: the ECO's leaf sizing (run record Clock tree on extraction estimates) had cut two leaf buffers of
  bank 1 from sg13g2_buf_4 to sg13g2_buf_1 to make their flops later. With eight flops each, the clock edge
  there reached 0.24 ns at slow and 0.158 ns at typical.
- Record: the figures moved with the new tree (setup slack from +0.129 to +0.503 ns), and runs/signoff.csv
  still held those of the second whole sign-off.

Fix
---

- The ECO reads its extraction back with the capacitance scaled by 1.12 and upsizes the driver of each net
  that then misses a limit (6 buffers to sg13g2_buf_2 in the run that followed, none left after one round).
- Leaf sizing keeps every register's clock edge within 0.2 ns at slow. Without the smaller leaves bank 1 came
  12 ps short of its window, so the sizing also tries the tap that feeds a macro's buffer.
- ``make signoff SIGNOFF_FLAGS=--record`` renews runs/signoff.csv.

On the trial run of the fixed ECO the project's clock report read 1.969 ns of insertion, 0.562 ns of skew
over every sink and SRAM offsets of 0.312 to 0.443 ns, and the worst register clock edge was 0.19 ns at slow.
