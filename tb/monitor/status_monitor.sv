// Status read and error beat monitor
//
// Simulation only, outside the bench's file list: it reads the dispatcher's
// and the L2 miss unit's signals by name, so it runs on RTL alone. Add it to
// a bench build to print, for each status read, the core cycle in which it
// samples the error flags and how far the nearest error beats taken into
// the L2 lie from that cycle.

module status_monitor;

  // Sample cycles and error beats
  longint cycle;
  longint last_read = -1;
  longint last_beat = -1;
  longint reads;
  longint beats;
  longint nearest_before = -1;
  longint nearest_after = -1;
  longint beats_before_read [3];

  always @(posedge tb_tullow_mc.dut.u_front.u_dispatch.clk) begin
    bit read;
    bit beat;
    cycle <= cycle + 1;
    read = tb_tullow_mc.dut.u_front.u_dispatch.rst_n
      && tb_tullow_mc.dut.u_front.u_dispatch.state == 3'd0
      && tb_tullow_mc.dut.u_front.u_dispatch.packet_valid
      && tb_tullow_mc.dut.u_front.u_dispatch.packet_status == 4'd0
      && tb_tullow_mc.dut.u_front.u_dispatch.opcode == 4'd5
      && tb_tullow_mc.dut.u_front.u_dispatch.queue_push;
    beat = tb_tullow_mc.dut.u_l2.u_ctrl.u_miss.rst_n
      && tb_tullow_mc.dut.u_l2.u_ctrl.u_miss.beat_take
      && tb_tullow_mc.dut.u_l2.u_ctrl.u_miss.fill_err;

    // Distance of each error beat after the last read
    if (beat) begin
      beats <= beats + 1;
      last_beat <= cycle;
      if (last_read >= 0) begin
        $display("status_monitor: error beat taken at cycle %0d, %0d cycles after the last read", cycle,
                 cycle - last_read);
        if (nearest_after < 0 || cycle - last_read < nearest_after)
          nearest_after <= cycle - last_read;
      end
    end

    // Distance of the last error beat before each read
    if (read) begin
      reads <= reads + 1;
      last_read <= cycle;
      $display("status_monitor: status read samples at cycle %0d, flag %b, last error beat %0d cycles before",
               cycle, tb_tullow_mc.dut.u_front.u_dispatch.read_error_q, last_beat < 0 ? -1 : cycle - last_beat);
      if (beat)
        beats_before_read[0] <= beats_before_read[0] + 1;
      else if (last_beat == cycle - 1)
        beats_before_read[1] <= beats_before_read[1] + 1;
      else if (last_beat == cycle - 2)
        beats_before_read[2] <= beats_before_read[2] + 1;
      if (last_beat >= 0 && (nearest_before < 0 || cycle - last_beat < nearest_before))
        nearest_before <= cycle - last_beat;
    end
  end

  final begin
    $display("status_monitor: %0d status reads, %0d error beats", reads, beats);
    $display("status_monitor: nearest error beat %0d cycles before a read, %0d cycles after one", nearest_before,
             nearest_after);
    $display("status_monitor: error beats taken in the read's cycle %0d, one cycle before %0d, two cycles before %0d",
             beats_before_read[0], beats_before_read[1], beats_before_read[2]);
  end

endmodule
