First sign-off of the routed block
==================================

Run 10 of the run table was the first layout to reach a GDS, and the first that sign-off read in full. The verdict
was SIGNOFF FAIL with 20 checks passed. DRC, LVS, routing, equivalence, crossings and clocks passed. These failed:

.. code-block:: text

    FAIL  electrical   fail port_buffers: 20 ports meet logic with no buffer or pad between: scan_in[0], scan_in[11], ...
    FAIL  slack        fail hold/shift/SS: -0.061238 ns (at least 0), scan_in[3] to u_core.u_array_buf.row_kind[73][1]$_DFFE_PP_/SI;
                       70 of 38069 endpoints miss, by 1.373 ns in all
    FAIL  ir           fail drop/VDD: 4.3033 % (at most 2.4), 30.1 mV at u_core.u_gather.u_bytes_ram.u_macro (228.496, 96.096)
                       fail drop/VSS: 4.3631 % (at most 2.4), 30.5 mV at u_core.u_gather.u_fault_ram.u_macro (228.496, 60.048)
    FAIL  bench        fail run/test=fence: the fence release of queue 5 took 8 cycles, from the status in cycle 2748 to the
                       dispatch in cycle 2756
    FAIL  exceptions   fail paths: 8 of 23 exceptions match no path in any mode

Diagnosis and fixes:

* Port buffers. The flow buffers the ports before global placement, and the scan chains are stitched after it, so
  the scan inputs had no load to buffer then. The stitching hook now puts a buffer on every scan port.
* Shift hold. The scan inputs had no input delay in the flow's constraints, so repair never saw their hold. In
  shift mode the first flop of a chain is clocked up to 74 ps after the mean arrival that the inputs count from.
  The flow now gives each scan input the shift mode's minimum delay against its chain's clock. The other failing
  paths ran from the pclk FIFO entries to core_clk registers through their D inputs, which shift mode never
  captures, since every flop takes its scan input then and each chain holds one clock's registers. Shift mode now
  checks no hold between the two clocks.
* Static drop. See the record on the static drop.
* Fence. The bench's fence run failed on the RTL, on the synthesized netlist and on the final netlist alike, so the
  layout did not cause it. It went into the pending list, with coverage and mutants, which stop at the same run.
  The RTL's fence release changed before the final build, which passes the run.
* Exceptions. The constraint files were edited while this run was in its timing audit, so the audit's line numbers
  no longer matched the exceptions that the run had read at its start. The final run reads them unchanged.

With the first two fixes, ``--only slack,electrical`` on run 13 passed: setup +55.6 ps, hold +3.1 ps.
