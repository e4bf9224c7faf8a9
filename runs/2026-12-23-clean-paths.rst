.. ----------------------------------------------------------------------------
.. 2026-12-23-clean-paths.rst -- worst paths of clean-9024483 by mode
.. ----------------------------------------------------------------------------

=============================================
Report excerpt: worst paths of clean-9024483
=============================================

The lines below are taken from sign-off's path reports of run clean-9024483
(``setup.rpt`` at SS and ``hold.rpt`` at FF of each mode, extracted
parasitics), one line a path with its slack in ns, start point and end
point, by this command on each report:

.. code-block:: text

   awk '/^Startpoint:/{s=$2} /^Endpoint:/{e=$2} /slack \((MET|VIOLATED)\)/{printf "%8s  %s -> %s\n",$1,s,e}'

Sign-off reports the five worst paths of each path group. Sign-off notes
that paths touching a macro are estimates, since the macro views are typical only.

Mode func
=========

Setup at SS:

.. code-block:: text

     0.4309  rst_n -> jnt_lp_ready
     0.6039  u_core_reset.rst_n$_DFF_PN0_ -> u_tap.u_status_cdc.u_request_sync.sync_stage1[1]$_DFF_P_
     0.8257  u_core_reset.rst_n$_DFF_PN0_ -> u_apb.u_status_cdc.u_request_sync.sync_stage1[1]$_SDFF_PN0_
     0.8569  u_apb.u_status_cdc.hold_word[46]$_DFFE_PP_ -> u_apb.u_status_cdc.destination_data[46]$_SDFFE_PN0P_
     0.8942  u_apb.u_status_cdc.hold_word[16]$_DFFE_PP_ -> u_apb.u_status_cdc.destination_data[16]$_SDFFE_PN0P_
     1.8679  apb_paddr[6] -> u_apb.apb_prdata[1]$_SDFF_PN0_
     1.8752  apb_paddr[6] -> u_apb.apb_prdata[2]$_SDFF_PN0_
     1.8821  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[2]$_DFFE_PP_
     1.8822  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[1]$_DFFE_PP_
     1.8829  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[5]$_DFFE_PP_
     0.0098  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_score[17]$_DFFE_PP_
     0.0111  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[4]$_DFFE_PP_
     0.0114  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_score[16]$_DFFE_PP_
     0.0127  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[1]$_DFFE_PP_
     0.0130  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[6]$_DFFE_PP_
     1.8445  u_tap.tdo$_DFF_N_ -> tap_tdo
     1.8450  u_tap.tdo_en$_DFF_N_ -> tap_tdo_en
     9.7679  u_tap.instruction[3]$_SDFFE_PP0P_ -> u_tap.tdo$_DFF_N_
     9.8060  u_tap.state[6]$_DFF_P_ -> u_tap.tdo_en$_DFF_N_
    11.4802  tap_tms -> u_tap.instruction[3]$_SDFFE_PP0P_

Hold at FF:

.. code-block:: text

     0.0102  u_apb.u_status_cdc.destination_data[44]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[74]$_SDFFE_PN0P_
     0.0104  u_apb.u_status_cdc.destination_data[24]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[29]$_SDFFE_PN0P_
     0.0107  u_apb.u_status_cdc.destination_data[70]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[53]$_SDFFE_PN0P_
     0.0109  u_apb.u_status_cdc.destination_data[18]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[14]$_SDFFE_PN0P_
     0.0109  u_apb.apb_prdata[30]$_SDFF_PN0_ -> u_apb.u_status_cdc.destination_data[45]$_SDFFE_PN0P_
     0.0028  u_mbist.select$_SDFFE_PN0P_ -> u_trie_mem1.u_macro
     0.0045  scan_in[8] -> u_select.rank_score[330]$_DFF_P_
     0.0047  scan_in[27] -> u_trie.pool[26]$_DFFE_PP_
     0.0047  scan_in[7] -> u_select.rank_score[377]$_DFF_P_
     0.0054  scan_in[6] -> u_select.rank_later[119]$_DFF_P_

Mode capture
============

Setup at SS:

.. code-block:: text

     0.4309  rst_n -> jnt_lp_ready
     0.6039  u_core_reset.rst_n$_DFF_PN0_ -> u_tap.u_status_cdc.u_request_sync.sync_stage1[1]$_DFF_P_
     0.8257  u_core_reset.rst_n$_DFF_PN0_ -> u_apb.u_status_cdc.u_request_sync.sync_stage1[1]$_SDFF_PN0_
     0.8569  u_apb.u_status_cdc.hold_word[46]$_DFFE_PP_ -> u_apb.u_status_cdc.destination_data[46]$_SDFFE_PN0P_
     0.8942  u_apb.u_status_cdc.hold_word[16]$_DFFE_PP_ -> u_apb.u_status_cdc.destination_data[16]$_SDFFE_PN0P_
     1.8679  apb_paddr[6] -> u_apb.apb_prdata[1]$_SDFF_PN0_
     1.8752  apb_paddr[6] -> u_apb.apb_prdata[2]$_SDFF_PN0_
     1.8821  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[2]$_DFFE_PP_
     1.8822  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[1]$_DFFE_PP_
     1.8829  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[5]$_DFFE_PP_
     0.0098  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_score[17]$_DFFE_PP_
     0.0111  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[4]$_DFFE_PP_
     0.0114  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_score[16]$_DFFE_PP_
     0.0127  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[1]$_DFFE_PP_
     0.0130  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[6]$_DFFE_PP_
     1.8445  u_tap.tdo$_DFF_N_ -> tap_tdo
     1.8450  u_tap.tdo_en$_DFF_N_ -> tap_tdo_en
     9.7679  u_tap.instruction[3]$_SDFFE_PP0P_ -> u_tap.tdo$_DFF_N_
     9.8060  u_tap.state[6]$_DFF_P_ -> u_tap.tdo_en$_DFF_N_
    11.4802  tap_tms -> u_tap.instruction[3]$_SDFFE_PP0P_

Hold at FF:

.. code-block:: text

     0.0102  u_apb.u_status_cdc.destination_data[44]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[74]$_SDFFE_PN0P_
     0.0104  u_apb.u_status_cdc.destination_data[24]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[29]$_SDFFE_PN0P_
     0.0107  u_apb.u_status_cdc.destination_data[70]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[53]$_SDFFE_PN0P_
     0.0109  u_apb.u_status_cdc.destination_data[18]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[14]$_SDFFE_PN0P_
     0.0109  u_apb.apb_prdata[30]$_SDFF_PN0_ -> u_apb.u_status_cdc.destination_data[45]$_SDFFE_PN0P_
     0.0028  u_mbist.select$_SDFFE_PN0P_ -> u_trie_mem1.u_macro
     0.0045  scan_in[8] -> u_select.rank_score[330]$_DFF_P_
     0.0047  scan_in[27] -> u_trie.pool[26]$_DFFE_PP_
     0.0047  scan_in[7] -> u_select.rank_score[377]$_DFF_P_
     0.0054  scan_in[6] -> u_select.rank_later[119]$_DFF_P_

Mode shift
==========

Setup at SS:

.. code-block:: text

     5.7913  rst_n -> jnt_lp_ready
     9.5373  u_core_reset.rst_n$_DFF_PN0_ -> u_tap.u_status_cdc.u_request_sync.sync_stage1[1]$_DFF_P_
     9.7590  u_core_reset.rst_n$_DFF_PN0_ -> u_apb.u_status_cdc.u_request_sync.sync_stage1[1]$_SDFF_PN0_
     9.7902  u_apb.u_status_cdc.hold_word[46]$_DFFE_PP_ -> u_apb.u_status_cdc.destination_data[46]$_SDFFE_PN0P_
     9.8276  u_apb.u_status_cdc.hold_word[16]$_DFFE_PP_ -> u_apb.u_status_cdc.destination_data[16]$_SDFFE_PN0P_
     5.3679  apb_paddr[6] -> u_apb.apb_prdata[1]$_SDFF_PN0_
     5.3752  apb_paddr[6] -> u_apb.apb_prdata[2]$_SDFF_PN0_
     5.3821  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[2]$_DFFE_PP_
     5.3822  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[1]$_DFFE_PP_
     5.3829  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[5]$_DFFE_PP_
     4.8979  u_frame.match_score[14]$_DFFE_PP_ -> scan_lockup_0
     5.4041  jnt_st_ready -> u_cache.jnt_st_data[261]$_DFFE_PP_
     5.4084  jnt_st_ready -> u_cache.jnt_st_data[168]$_DFFE_PP_
     5.4121  jnt_st_ready -> u_cache.jnt_st_data[264]$_DFFE_PP_
     5.4122  jnt_st_ready -> u_cache.jnt_st_data[292]$_DFFE_PP_
     1.8445  u_tap.tdo$_DFF_N_ -> tap_tdo
     1.8450  u_tap.tdo_en$_DFF_N_ -> tap_tdo_en
     9.7679  u_tap.instruction[3]$_SDFFE_PP0P_ -> u_tap.tdo$_DFF_N_
     9.8060  u_tap.state[6]$_DFF_P_ -> u_tap.tdo_en$_DFF_N_
    11.4802  tap_tms -> u_tap.instruction[3]$_SDFFE_PP0P_

Hold at FF:

.. code-block:: text

     0.0102  u_apb.u_status_cdc.destination_data[44]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[74]$_SDFFE_PN0P_
     0.0104  u_apb.u_status_cdc.destination_data[24]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[29]$_SDFFE_PN0P_
     0.0107  u_apb.u_status_cdc.destination_data[70]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[53]$_SDFFE_PN0P_
     0.0109  u_apb.u_status_cdc.destination_data[18]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[14]$_SDFFE_PN0P_
     0.0109  u_apb.apb_prdata[30]$_SDFF_PN0_ -> u_apb.u_status_cdc.destination_data[45]$_SDFFE_PN0P_
     0.0028  u_mbist.select$_SDFFE_PN0P_ -> u_trie_mem1.u_macro
     0.0045  scan_in[8] -> u_select.rank_score[330]$_DFF_P_
     0.0047  scan_in[27] -> u_trie.pool[26]$_DFFE_PP_
     0.0047  scan_in[7] -> u_select.rank_score[377]$_DFF_P_
     0.0054  scan_in[6] -> u_select.rank_later[119]$_DFF_P_

Mode mbist
==========

Setup at SS:

.. code-block:: text

     0.4309  rst_n -> jnt_lp_ready
     0.6039  u_core_reset.rst_n$_DFF_PN0_ -> u_tap.u_status_cdc.u_request_sync.sync_stage1[1]$_DFF_P_
     0.8257  u_core_reset.rst_n$_DFF_PN0_ -> u_apb.u_status_cdc.u_request_sync.sync_stage1[1]$_SDFF_PN0_
     0.8569  u_apb.u_status_cdc.hold_word[46]$_DFFE_PP_ -> u_apb.u_status_cdc.destination_data[46]$_SDFFE_PN0P_
     0.8942  u_apb.u_status_cdc.hold_word[16]$_DFFE_PP_ -> u_apb.u_status_cdc.destination_data[16]$_SDFFE_PN0P_
     1.8679  apb_paddr[6] -> u_apb.apb_prdata[1]$_SDFF_PN0_
     1.8752  apb_paddr[6] -> u_apb.apb_prdata[2]$_SDFF_PN0_
     1.8821  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[2]$_DFFE_PP_
     1.8822  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[1]$_DFFE_PP_
     1.8829  apb_paddr[6] -> u_apb.u_start_cdc.hold_word[5]$_DFFE_PP_
     0.0098  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_score[17]$_DFFE_PP_
     0.0111  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[4]$_DFFE_PP_
     0.0114  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_score[16]$_DFFE_PP_
     0.0127  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[1]$_DFFE_PP_
     0.0130  u_frame.live_valid[0]$_SDFFE_PN0P_ -> u_frame.request_header[6]$_DFFE_PP_
     1.8445  u_tap.tdo$_DFF_N_ -> tap_tdo
     1.8450  u_tap.tdo_en$_DFF_N_ -> tap_tdo_en
     9.7679  u_tap.instruction[3]$_SDFFE_PP0P_ -> u_tap.tdo$_DFF_N_
     9.8060  u_tap.state[6]$_DFF_P_ -> u_tap.tdo_en$_DFF_N_
    11.4802  tap_tms -> u_tap.instruction[3]$_SDFFE_PP0P_

Hold at FF:

.. code-block:: text

     0.0102  u_apb.u_status_cdc.destination_data[44]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[74]$_SDFFE_PN0P_
     0.0104  u_apb.u_status_cdc.destination_data[24]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[29]$_SDFFE_PN0P_
     0.0107  u_apb.u_status_cdc.destination_data[70]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[53]$_SDFFE_PN0P_
     0.0109  u_apb.u_status_cdc.destination_data[18]$_SDFFE_PN0P_ -> u_apb.u_status_cdc.destination_data[14]$_SDFFE_PN0P_
     0.0109  u_apb.apb_prdata[30]$_SDFF_PN0_ -> u_apb.u_status_cdc.destination_data[45]$_SDFFE_PN0P_
     0.0045  scan_in[8] -> u_select.rank_score[330]$_DFF_P_
     0.0047  scan_in[27] -> u_trie.pool[26]$_DFFE_PP_
     0.0047  scan_in[7] -> u_select.rank_score[377]$_DFF_P_
     0.0054  scan_in[6] -> u_select.rank_later[119]$_DFF_P_
     0.0066  u_frame.live_hash[30]$_DFFE_PP_ -> u_frame.live_hash[111]$_DFFE_PP_

