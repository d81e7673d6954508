Hand-off views timed afresh
===========================

In the release run (``make signoff``, then ``make handoff`` and ``make handoff-check``, on a clean
clone of commit ``49cef10``; see *Release 1.0*), ``make handoff`` built the hand-off of both levels
from the layouts of tile sign-off run 7 and top sign-off run 8: GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF, and an SDC for each mode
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
    handoff_timing phv_top func SS: worst setup 25.7 ps (tm_valid to u_head.skid_entry[3].slice[15].u_clock_gate.u_icg/ENA), sign-off 30.5 ps (tm_valid to u_head.skid_entry[3].slice[16].u_clock_gate.u_icg/ENA), -4.8 ps agrees
    handoff_timing phv_top func SS: worst hold 11.8 ps (tm_phv[513] to u_head.skid_entry[2].slice[16].data[1]$_DFF_P_/D), sign-off 8.5 ps (tm_phv[513] to u_head.skid_entry[2].slice[16].data[1]$_DFF_P_/D), +3.4 ps agrees
    PASS handoff_timing phv_top func SS
    handoff_timing phv_top func TT: worst setup 129.5 ps (tm_valid to u_head.skid_entry[3].slice[16].u_clock_gate.u_icg/ENA), sign-off 133.0 ps (tm_valid to u_head.skid_entry[3].slice[16].u_clock_gate.u_icg/ENA), -3.5 ps agrees
    handoff_timing phv_top func TT: worst hold 11.5 ps (tm_phv[620] to u_head.skid_entry[2].slice[19].data[12]$_DFF_P_/D), sign-off 9.0 ps (res_data[513] to u_tile_1/res_data[225]), +2.5 ps agrees
    PASS handoff_timing phv_top func TT
    handoff_timing phv_top func FF: worst setup 186.5 ps (tm_valid to u_head.skid_entry[3].slice[19].u_clock_gate.u_icg/ENA), sign-off 185.3 ps (tm_valid to u_head.skid_entry[3].slice[19].u_clock_gate.u_icg/ENA), +1.2 ps agrees
    handoff_timing phv_top func FF: worst hold 6.2 ps (u_head.skid_entry[0].slice[14].data[10]$_DFF_P_/QN to u_head.skid_entry[3].slice[15].data[16]$_DFF_P_/SI), sign-off 0.1 ps (res_data[570] to u_tile_1/res_data[282]), +6.0 ps agrees
    PASS handoff_timing phv_top func FF
    handoff_timing phv_top shift SS: worst setup 921.2 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), sign-off 920.0 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), +1.2 ps agrees
    handoff_timing phv_top shift SS: worst hold 11.8 ps (tm_phv[513] to u_head.skid_entry[2].slice[16].data[1]$_DFF_P_/D), sign-off 8.5 ps (tm_phv[513] to u_head.skid_entry[2].slice[16].data[1]$_DFF_P_/D), +3.4 ps agrees
    PASS handoff_timing phv_top shift SS
    handoff_timing phv_top shift TT: worst setup 1044.9 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), sign-off 1043.6 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), +1.3 ps agrees
    handoff_timing phv_top shift TT: worst hold 11.5 ps (tm_phv[620] to u_head.skid_entry[2].slice[19].data[12]$_DFF_P_/D), sign-off 9.0 ps (res_data[513] to u_tile_1/res_data[225]), +2.5 ps agrees
    PASS handoff_timing phv_top shift TT
    handoff_timing phv_top shift FF: worst setup 1118.0 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), sign-off 1112.8 ps (rst_n to u_core_reset_sync.second$_DFF_PN0_/RESETN), +5.2 ps agrees
    handoff_timing phv_top shift FF: worst hold 6.2 ps (u_head.skid_entry[0].slice[14].data[10]$_DFF_P_/QN to u_head.skid_entry[3].slice[15].data[16]$_DFF_P_/SI), sign-off 0.1 ps (res_data[570] to u_tile_1/res_data[282]), +6.0 ps agrees
    PASS handoff_timing phv_top shift FF
    handoff_timing phv_top: worst setup over 6 sessions 25.7 ps, sign-off 30.5 ps, -4.8 ps agrees
    handoff_timing phv_top: worst hold over 6 sessions 6.2 ps, sign-off 0.1 ps, +6.0 ps agrees
    PASS handoff_timing phv_top

The top's worst hold reads 6.0 ps better in the hand-off views than in sign-off (6.2 ps against
0.1 ps), within the 10 ps the check allows: sign-off's worst path, ``res_data[570]`` into
``u_tile_1``, is not the worst in the hand-off session, whose SPEF comes from the other
extraction. The check compares worst slacks, not paths.

Not run: any timing of the top's own Liberty view in a chip-level session.
