First placement
===============

The first run through detailed placement (r02, four lanes) closed the floorplan
and the scan plan and showed where the RTL was too slow.

* Utilization at the floorplan after scan replacement was 54.45%, 56.14% after
  placement. The core was 2029.44 x 1013.04 um.
* A trial global route had no overflow (Metal2 47.9%, Metal3 38.6%).
* Setup at the slow corner was -2.230 ns WNS and -86.3 ns TNS over 204
  endpoints, before any repair.

The worst paths were all in the output stage::

    u_output_stage product_sum -> m_axis_tdata (final add)   16 endpoints  -2.230
    u_output_stage magnitude steps                          158 endpoints  -0.818
    u_norm_lane phasor_i / phasor_q                          12 endpoints  -0.146

Two 25-bit magnitude iterations took about 6.3 ns of logic, more than the
6.1 ns a stage has, and the 46-bit final add with shift and saturation took
far longer. We fixed this in the specification and the RTL rather than in the
constraints:

* The magnitudes now drop the low 6 bits of the coherent sums and the low 2 of
  the phasor sums, so both CORDICs work on 19 bits. These bits lie far below
  the 16-bit result at any useful shift.
* The product is 19 x 19 bits, and its final add is split between the
  carry-save stage and the last stage.
* The output stage and each magnitude step are mapped as their own modules, so
  that area recovery does not turn their adders into ripple chains.

=================  ==========  ==========
Placed, slow       r02         r04
=================  ==========  ==========
setup WNS (ns)     -2.230      -0.22
setup TNS (ns)     -86.3       -3.73
failing endpoints  204         --
=================  ==========  ==========

The r04 figure is within 5% of the period (-0.375 ns), which was the target for
placement. The output stage's own stages in that netlist lie between 5.22 and
6.57 ns, with slack of +0.33 ns or more.
