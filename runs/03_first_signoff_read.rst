Run 03: first sign-off read of the routed layout
================================================

``signoff run --only`` of the structure, crossings, layout, electrical and
timing checks on the layout of run 02, configuration at ``77e4133``. DRC, LVS,
power, IR drop, gate-level simulation and equivalence were not run.

.. code-block:: text

   PASS  grid, placement, antenna, macros, constrained, exceptions, routing
   FAIL  structure   latch scan_lockup_0; 13 unread inputs cfg_wdata[19..31]
   FAIL  crossings   7826 crossings with no [[crossing]] entry
   FAIL  electrical  63 ports with no buffer; 63 pins over 0.75 ns slew
   FAIL  slack       setup func ss -1.946 ns (lane_proj_shift -> dec_z_re)
                     recovery func ss -0.834 ns (core reset -> lane flops)
                     output_setup func ss -1.115 ns (est_ready)
                     removal and hold in shift at every corner, from rst_n and cfg_rst_n
   FAIL  clocks      clock-pin slew 177 ps at tt (limit 150), 259 pins
   FAIL  sdc         scan_in and scan_out timed in func with no budget

Diagnosis and fixes (``c7f965b``, ``93a85ba``):

* The lock-up latch and the write-data bits above bit 18 are listed with
  their reasons, and every crossing of the register port now has an entry.
* Placement gets port buffers and a fanout bound of 24, because timing repair
  had strung the core reset through about forty buffers in series.
* In shift mode the tester holds both resets released, which removes the
  removal and hold checks from the reset pins.
* The scan ports' paths are cut in functional mode, where nothing drives or
  samples them.
* The lane and FFT paths go back to the RTL. Clock insertion, skew and slew
  go to the clock-tree stage.
