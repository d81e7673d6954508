First sign-off of the top
=========================

The top's first sign-off (top and tile as of commit ``4b8d265``, stopped after the IR check when the
layouts were rebuilt) passed slack in both modes at both corners (42 of 42 items), routing,
electrical limits, corners, macros, gate simulation and power. Three checks failed::

    FAIL  structure  15 nets with drivers that can fight: scan_out[160], scan_out[161] ...
    FAIL  crossings  182 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
                     u_handshake_reset_sync.second (clk) ... u_regport.request to
                     u_regport.u_request_sync.first ...
    ERROR ir         power.sources: ['M9', 773.58, 65.0] lies on no wire of VDD

Synthesis drove the top's own scan outputs from one tie cell through fifteen buffers. The stitch
moved each port to its chain's last flop but left the old buffer on a net of the port's name, so
the written netlist had two drivers for each. The stitch now removes every cell that drives only
an unread net, back to the tie cell.

The request synchronizer's first stage was stitched into a chain whose next flop was elsewhere,
so its output fed more than the second stage and the check did not take it for a synchronizer.
The stitch had looked for the pair through the data net, which passes an inverter because the
flops have only QN; it now pairs a synchronizer's stages by name. The crossings (both reset
synchronizers, the request and done synchronizers, and the held address, data, write enable and
read data) are listed in the top's configuration with their schemes.

The feed points came from an older layout of the top, in which M9 pieces cut along their width
broke the minimum step rule; they are made again from each new layout (``make feeds``).
