Run 20: release 1.1's power split, the baseline for clock gating
================================================================

Release 1.2 gates the register clocks. We take the power that it has to
beat from the whole sign-off of run 19 (commit f1d28bb), one report for
each grade, on the same workload (the test workload at seed 1, about 106 us).
Nothing was built or signed off again for this table.

Power on the workload
---------------------

.. list-table:: Release 1.1 power on the workload (run 19, TT, mW)
   :header-rows: 1

   * - figure
     - avtp_vdec (850 MHz)
     - avtp_vdec_1ghz
   * - total (``power_mw``)
     - 66.11
     - 73.93
   * - macros (``macro_power_mw``)
     - 40.01
     - 43.59
   * - sequential cells (``sequential_power_mw``)
     - 16.93
     - 19.80
   * - clock network (``clock_power_mw``)
     - 8.06
     - 9.43
   * - combinational cells (``combinational_power_mw``)
     - 1.11
     - 1.11
   * - internal (``internal_power_mw``)
     - 40.45
     - 47.39
   * - switching (``switching_power_mw``)
     - 5.97
     - 6.84
   * - leakage (``leakage_power_mw``)
     - 1.19
     - 1.20
   * - standard cells (total less macros)
     - 26.10
     - 30.34
   * - release 1.2 bar (60% of the standard cells)
     - 15.7
     - 18.2

The standard-cell power is the sum of the sequential, clock and
combinational groups. The internal, switching and leakage figures are the
report's own split and do not add up to the total. We did not look into
the difference, and the bars rest on the group figures alone.

The sequential group and the clock network together are 25.0 mW of the
26.1 mW at 850 MHz and 29.2 mW of 30.3 mW at 1 GHz, so the bar can only be
reached by stopping register clocks. The combinational logic and the leakage
cannot make up the 10.4 mW (850 MHz) and 12.1 mW (1 GHz) on their own.
