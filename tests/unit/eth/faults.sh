#!/bin/sh
# Planted faults, each must make a unit test fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/eth/faults"
mkdir -p "$out"

caught=0
missed=0

# A fault counts as caught only when one of its own checks fails, so that a
# build failure or an unrelated check does not hide a missed fault.
# plant NAME SUITE BENCHES FILE SED-EXPRESSION CHECKS
plant() {
  name=$1 suite=$2 benches=$3 file=$4 expression=$5 checks=$6
  case " ${ONLY:-$name} " in *" $name "*) ;; *) return ;; esac
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy/rtl" "$copy/tests/unit" "$copy/sim" "$copy/build/eth"
  cp -r "$root/rtl/eth" "$root/rtl/common" "$copy/rtl/"
  cp -r "$root/tests/unit/eth" "$root/tests/unit/common" "$copy/tests/unit/"
  mkdir -p "$copy/scripts"
  cp "$root/scripts/cdc_check.py" "$copy/scripts/"
  [ -d "$root/sim/prim" ] && cp -r "$root/sim/prim" "$copy/sim/"
  [ -d "$root/build/eth/prim" ] && cp -r "$root/build/eth/prim" "$copy/build/eth/"
  if [ "$file" = none ]; then
    rm -rf "$copy/sim/prim" "$copy/build/eth/prim"
  else
    sed -i "$expression" "$copy/$file"
    if cmp -s "$root/$file" "$copy/$file"; then
      echo "FAIL fault $name: the expression changed nothing in $file"
      missed=$((missed + 1))
      return
    fi
  fi
  echo "planting $name"
  "$copy/tests/unit/$suite/run.sh" $benches > "$copy/run.log" 2>&1
  status=$?
  failing=$(grep '^FAIL' "$copy/run.log" | awk '{sub(/:$/, "", $2); print $2}' | tr '\n' ' ')
  own=""
  for failure in $failing; do
    for check in $checks; do
      case "$failure" in $check) own="$own $failure" ;; esac
    done
  done
  if [ "$status" -ne 0 ] && [ -n "$own" ]; then
    echo "PASS fault $name caught by:$own"
    caught=$((caught + 1))
  else
    echo "FAIL fault $name not caught by $checks (exit $status, failing: ${failing:-none})"
    missed=$((missed + 1))
  fi
}

# link port, register unit, link registers
plant crc_residue eth tb_eth rtl/eth/eth_pkg.sv 's/32.hDEBB20E3/32'"'"'hDEBB20E2/' \
  stripe_frame_accepted
plant frame_length eth tb_eth rtl/eth/eth_pkg.sv 's/FRAME_BYTES = 1518/FRAME_BYTES = 1519/' \
  'stripe_frame_accepted drop_wrong_length'
plant broadcast_address eth tb_eth rtl/eth/eth_rx.sv "s/rx_byte == 8'hFF/rx_byte == 8'hFE/" \
  accept_broadcast
plant ahead_behind eth tb_eth rtl/eth/eth_rx.sv "s/decision = EV_BEHIND;/decision = EV_AHEAD;/" \
  drop_behind
plant unqualified_nibbles eth tb_eth rtl/eth/eth_rx.sv "s/qualified_at_end ? EV_FCS : EV_UNQUAL/qualified_at_end ? EV_UNQUAL : EV_FCS/" \
  nibble_frames_unqualified
plant rx_reset_cut eth tb_eth rtl/eth/eth_rx.sv "s/burst_cut  <= startup;/burst_cut  <= 1'b0;/" \
  'rx_reset_release_offset_*_counted_once'
plant release_not_counted eth tb_eth rtl/eth/eth_rx.sv "s/assign release_cut = reset_held \&\& burst_open \&\& !rx_dv;/assign release_cut = 1'b0;/" \
  rx_reset_frame_ended_in_reset_counted
plant gap_not_counted eth tb_eth rtl/eth/eth_rx.sv "s/assign gap_found = verdict_sequenced \&\& gap_armed/assign gap_found = 1'b0 \&\& gap_armed/" \
  rx_reset_gap_not_counted_twice
plant no_reload eth tb_eth rtl/eth/eth_rx.sv "s/assign crossing_reset = sd_in_reset | ev_in_reset | cfg_in_reset;/assign crossing_reset = ev_in_reset | cfg_in_reset;/" \
  expect_back_to_resume
plant commit_ignores_cut common rtl rtl/common/cdc_fifo.sv "s/end else if (wr_commit \&\& !cut \&\& !refused) begin/end else if (wr_commit) begin/" \
  'framed_*'
plant qualify_half_duplex eth tb_eth rtl/eth/eth_mdio.sv "s/return value\[2\] \&\& value\[3\] \&\&/return value[2] \&\&/" \
  mdio_reject_1000_half
plant page_not_restored eth tb_eth rtl/eth/eth_mdio.sv "s/    start_data     = 16'h0000;/    start_data     = 16'h0001;/" \
  mdio_page_select_and_restore
plant delay_transmit_kept eth tb_eth rtl/eth/eth_mdio.sv "s/start_data     = delay_value \& ~(16'd1 << TRANSMIT_BIT);/start_data     = delay_value;/" \
  mdio_delays_written
plant delay_write_loses_bits eth tb_eth rtl/eth/eth_mdio.sv "s/start_data     = delay_value | (16'd1 << RECEIVE_BIT);/start_data     = 16'd1 << RECEIVE_BIT;/" \
  mdio_delays_written
plant delay_not_repeated eth tb_eth rtl/eth/eth_mdio.sv "s/if (step == DELAY_SELECT \&\& delays_right\[phy\]) step/if (step == DELAY_SELECT \&\& reason[phy] != 2'd1) step/" \
  mdio_delay_sequence
plant readback_only_when_wrong eth tb_eth rtl/eth/eth_mdio.sv "s/          step  <= DELAY_SELECT;/          step  <= delays_right[phy] ? STATUS_SELECT : DELAY_SELECT;/" \
  'mdio_straps_read_back mdio_delay_sequence'
plant transmit_readback_ignored eth tb_mdio_timing rtl/eth/eth_mdio.sv "s/reason_of(receive_seen \&\& !transmit_seen,/reason_of(receive_seen,/g" \
  'reason_without_phy_*'
plant settle_short eth tb_mdio_timing rtl/eth/eth_mdio.sv "s/CTRL_HZ \/ 1000 \* 31/CTRL_HZ \/ 1000 * 29/" \
  'settle_30ms_*'
plant mdc_fast eth tb_mdio_timing rtl/eth/eth_mdio.sv "s/(CTRL_HZ + 4_999_999) \/ 5_000_000/(CTRL_HZ + 4_999_999) \/ 6_000_000/" \
  'mdc_at_most_2m5_*'
plant range_check eth tb_eth rtl/eth/reg_unit.sv "s/(first >= 16'h0020 \&\& last <= 16'h0028)/(first >= 16'h0020 \&\& last <= 16'h002F)/" \
  register_address_error
plant busy_status eth tb_eth rtl/eth/reg_unit.sv "s/reply_status <= reg_status;\$/reply_status <= 2'd0;/" \
  'register_busy_*'
plant no_holdoff eth tb_eth rtl/eth/reg_unit.sv "s/STATUS_HOLDOFF = 65_536/STATUS_HOLDOFF = 1/" \
  status_rate_limited
plant fcs_byte_order eth tb_eth rtl/eth/eth_tx.sv "s/2'd0:    tx_byte <= ~crc\[7:0\];/2'd0:    tx_byte <= ~crc[15:8];/" \
  register_write_reply
plant short_gap eth tb_eth rtl/eth/eth_tx.sv "s/if (byte_count == 4'd10) state <= IDLE;/if (byte_count == 4'd8) state <= IDLE;/" \
  back_to_back_gap
plant transmit_crossing_not_reset eth tb_eth rtl/eth/eth_link.sv "s/    .rd_rst      (tx_rst),/    .rd_rst      (1'b0),/" \
  'tx_reset_cuts_one_frame reply_after_tx_reset'
plant clear_ignored eth tb_eth rtl/eth/link_regs.sv "s/else if (clear_late || (slot == C_LOST \&\& open_late))/else if (slot == C_LOST \&\& open_late)/" \
  clear_counters
plant rewind_no_load eth tb_eth rtl/eth/link_regs.sv "s/          load_value    <= seq_start\[link\];/          load_value    <= resume[link];/" \
  resume_rewind
plant link_register_map eth tb_eth rtl/eth/link_regs.sv "s/assign link     = reg_addr\[6\];/assign link     = reg_addr[4];/" \
  link_registers_read
plant phy_status_bits eth tb_eth rtl/eth/link_regs.sv "s/{11'd0, phy_info\[link\], qualified/{11'd0, phy_info[link][1:0], phy_info[link][3:2], qualified/" \
  'link_registers_read phy_status_register_*'
plant peek_missing eth tb_eth rtl/eth/reg_unit.sv "s/reg_peek <= 1'b1;/reg_peek <= 1'b0;/" \
  status_reads_peek
plant lint_width eth lint rtl/eth/eth_tx.sv "s/a_fcs_index <= byte_count\[1:0\];/a_fcs_index <= byte_count;/" \
  lint_verilator_eth_port
plant no_primitive_models eth tb_eth none '' \
  primitive_models

# crossing library
plant write_before_read_side common rtl rtl/common/cdc_unit_reset.sv "s/.arst (wr_rst | rd_rst | rd_unit_rst),/.arst (wr_rst | rd_rst),/" \
  write_side_released_after_read_side
plant one_sided_reset common rtl rtl/common/cdc_unit_reset.sv "s/.arst (wr_rst | rd_rst),/.arst (rd_rst),/" \
  'fifo_write_reset_no_stale_word fifo_read_reset_no_stale_word'
plant gray_decode common rtl rtl/common/cdc_fifo.sv "s/result\[i\] = result\[i + 1\] ^ value\[i\];/result[i] = value[i];/" \
  '*_words_in_order fifo_drifting_clocks_order'
plant handshake_ready_in_reset common rtl rtl/common/cdc_handshake.sv "s/assign src_ready = ~src_unit_rst \& (request == acknowledge_sync);/assign src_ready = request == acknowledge_sync;/" \
  'handshake_* not_ready_in_reset'
plant pulse_level common rtl rtl/common/cdc_pulse.sv "s/assign dst_pulse = toggle_sync ^ toggle_seen;/assign dst_pulse = toggle_sync;/" \
  pulse_count
plant reset_sync_release common rtl rtl/common/cdc_reset.sv "s/else      chain <= {chain\[STAGES-2:0\], 1'b0};/else      chain <= '0;/" \
  'reset_sync_*'
plant plain_cut_flop common netlist rtl/common/cdc_fifo.sv "s/    assign cut        = 1'b0;/    always_ff @(posedge wr_clk) cut <= rd_unit_rst;/" \
  plain_crossings_synchronized

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
