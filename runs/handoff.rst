Hand-off views timed afresh
===========================

In the release run (``make signoff``, then ``make handoff`` and ``make handoff-check``, on a clean
clone of commit ``e62983a``, the tag; see *Release 1.0*), ``make handoff`` built the hand-off of both
levels from the layouts of tile sign-off run 9 and top sign-off run 10: GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF, and an SDC for each mode
and corner with the clock arrivals written as numbers. ``make handoff-check`` then loaded those
files in a fresh timer session for each level, mode and corner, and compared the worst setup and
hold slack with the sign-off report of the same layout, within 10 ps. Every session passed. The
top is timed there with the tile's Liberty, as the top's sign-off times it, so both sides leave
out the paths inside a tile; the hand-off SPEF comes from the layout tool's extraction, whose
wire capacitance reads about 8% above sign-off's.

The summary lines of the check::

    handoff_timing phv_tile func SS: worst setup 38.6 ps (cfg_valid to u_maps.request_valid$_SDFF_PP0_/D), sign-off 38.7 ps (cfg_valid to u_maps.request_valid$_SDFF_PP0_/D), -0.1 ps agrees
    handoff_timing phv_tile func SS: worst hold 10.9 ps (pay_in[78] to u_payload_west.data_out[78]$_DFF_P_/D), sign-off 10.4 ps (pay_in[78] to u_payload_west.data_out[78]$_DFF_P_/D), +0.5 ps agrees
    PASS handoff_timing phv_tile func SS
    handoff_timing phv_tile func TT: worst setup 90.7 ps (cfg_valid to u_maps.u_request_gate.u_icg/ENA), sign-off 91.6 ps (cfg_valid to u_maps.u_request_gate.u_icg/ENA), -0.9 ps agrees
    handoff_timing phv_tile func TT: worst hold 6.1 ps (pay_in[119] to u_payload_west.data_out[119]$_DFF_P_/D), sign-off 6.7 ps (pay_in[30] to u_payload_west.data_out[30]$_DFF_P_/D), -0.6 ps agrees
    PASS handoff_timing phv_tile func TT
    handoff_timing phv_tile func FF: worst setup 116.1 ps (cfg_valid to u_maps.u_request_gate.u_icg/ENA), sign-off 116.6 ps (cfg_valid to u_maps.u_request_gate.u_icg/ENA), -0.4 ps agrees
    handoff_timing phv_tile func FF: worst hold 1.1 ps (pay_in[37] to u_payload_west.data_out[37]$_DFF_P_/D), sign-off 1.0 ps (pay_in[82] to u_payload_west.data_out[82]$_DFF_P_/D), +0.1 ps agrees
    PASS handoff_timing phv_tile func FF
    handoff_timing phv_tile shift SS: worst setup 4718.1 ps (u_merge.res[0].value[14]$_DFF_P_/QN to scan_out[3]), sign-off 4722.3 ps (u_merge.res[0].value[14]$_DFF_P_/QN to scan_out[3]), -4.2 ps agrees
    handoff_timing phv_tile shift SS: worst hold 10.9 ps (pay_in[78] to u_payload_west.data_out[78]$_DFF_P_/D), sign-off 10.4 ps (pay_in[78] to u_payload_west.data_out[78]$_DFF_P_/D), +0.5 ps agrees
    PASS handoff_timing phv_tile shift SS
    handoff_timing phv_tile shift TT: worst setup 4787.9 ps (u_merge.res[0].value[14]$_DFF_P_/QN to scan_out[3]), sign-off 4789.8 ps (u_merge.res[0].value[14]$_DFF_P_/QN to scan_out[3]), -1.9 ps agrees
    handoff_timing phv_tile shift TT: worst hold 6.1 ps (pay_in[119] to u_payload_west.data_out[119]$_DFF_P_/D), sign-off 6.7 ps (pay_in[30] to u_payload_west.data_out[30]$_DFF_P_/D), -0.6 ps agrees
    PASS handoff_timing phv_tile shift TT
    handoff_timing phv_tile shift FF: worst setup 4826.3 ps (u_merge.res[8].value[18]$_DFF_P_/QN to scan_out[18]), sign-off 4828.8 ps (u_merge.res[8].value[18]$_DFF_P_/QN to scan_out[18]), -2.5 ps agrees
    handoff_timing phv_tile shift FF: worst hold 1.1 ps (pay_in[37] to u_payload_west.data_out[37]$_DFF_P_/D), sign-off 1.0 ps (pay_in[82] to u_payload_west.data_out[82]$_DFF_P_/D), +0.1 ps agrees
    PASS handoff_timing phv_tile shift FF
    handoff_timing phv_tile: worst setup over 6 sessions 38.6 ps, sign-off 38.7 ps, -0.1 ps agrees
    handoff_timing phv_tile: worst hold over 6 sessions 1.1 ps, sign-off 1.0 ps, +0.1 ps agrees
    PASS handoff_timing phv_tile
    handoff_timing phv_top func SS: worst setup 12.3 ps (par_phv[235] to u_head.skid_entry[0].slice[7].data[11]$_DFF_P_/D), sign-off 15.0 ps (par_phv[235] to u_head.skid_entry[0].slice[7].data[11]$_DFF_P_/D), -2.7 ps agrees
    handoff_timing phv_top func SS: worst hold 22.4 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), sign-off 21.9 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), +0.5 ps agrees
    PASS handoff_timing phv_top func SS
    handoff_timing phv_top func TT: worst setup 124.7 ps (par_phv[235] to u_head.skid_entry[0].slice[7].data[11]$_DFF_P_/D), sign-off 126.4 ps (par_phv[235] to u_head.skid_entry[0].slice[7].data[11]$_DFF_P_/D), -1.7 ps agrees
    handoff_timing phv_top func TT: worst hold 12.5 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), sign-off 12.2 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), +0.3 ps agrees
    PASS handoff_timing phv_top func TT
    handoff_timing phv_top func FF: worst setup 182.6 ps (tm_valid to u_head.skid_entry[3].slice[19].u_clock_gate.u_icg/ENA), sign-off 183.3 ps (tm_valid to u_head.skid_entry[3].slice[19].u_clock_gate.u_icg/ENA), -0.7 ps agrees
    handoff_timing phv_top func FF: worst hold 7.0 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), sign-off 6.7 ps (u_head.skid_entry[0].slice[10].data[13]$_DFF_P_/QN to u_head.skid_entry[1].slice[10].data[6]$_DFF_P_/SI), +0.3 ps agrees
    PASS handoff_timing phv_top func FF
    handoff_timing phv_top shift SS: worst setup 956.1 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), sign-off 951.6 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), +4.4 ps agrees
    handoff_timing phv_top shift SS: worst hold 22.4 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), sign-off 21.9 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), +0.5 ps agrees
    PASS handoff_timing phv_top shift SS
    handoff_timing phv_top shift TT: worst setup 1065.6 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), sign-off 1060.5 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), +5.1 ps agrees
    handoff_timing phv_top shift TT: worst hold 12.5 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), sign-off 12.2 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), +0.3 ps agrees
    PASS handoff_timing phv_top shift TT
    handoff_timing phv_top shift FF: worst setup 1128.0 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), sign-off 1122.8 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), +5.2 ps agrees
    handoff_timing phv_top shift FF: worst hold 7.0 ps (u_regport.forward[4].tile[2]$_DFF_P_/QN to u_regport.forward[3].wdata[15]$_DFF_P_/SI), sign-off 6.7 ps (u_head.skid_entry[0].slice[10].data[13]$_DFF_P_/QN to u_head.skid_entry[1].slice[10].data[6]$_DFF_P_/SI), +0.3 ps agrees
    PASS handoff_timing phv_top shift FF
    handoff_timing phv_top: worst setup over 6 sessions 12.3 ps, sign-off 15.0 ps, -2.7 ps agrees
    handoff_timing phv_top: worst hold over 6 sessions 7.0 ps, sign-off 6.7 ps, +0.3 ps agrees
    PASS handoff_timing phv_top

The top's worst setup reads 2.7 ps lower in the hand-off views than in sign-off (12.3 ps against
15.0 ps) on the same path, ``par_phv[235]`` into the head's skid, and its worst hold 0.3 ps
higher (7.0 ps against 6.7 ps), on another path: the hand-off SPEF comes from the other
extraction, and the check compares worst slacks, not paths. In the release of commit ``49cef10``
the top's hold differed by 6.0 ps (6.2 ps against 0.1 ps).

Not run: any timing of the top's own Liberty view in a chip-level session.
