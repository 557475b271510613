// Zander-HA testbench: die-to-die adapter with eight die models
module zha_adapter_agent
  import zha_ref_pkg::*;
  import zha_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adp_ready,
  input  logic         adp_req_valid,
  input  logic [2:0]   adp_req_die,
  input  logic [63:0]  adp_req_hdr,
  input  logic         adp_wdat_valid,
  input  logic         adp_wdat_last,
  input  logic [255:0] adp_wdat_data,
  output logic [7:0]   adp_crd_req,
  output logic [7:0]   adp_crd_pw,
  output logic [7:0]   adp_crd_rsp,
  output logic         adp_rsp_valid,
  output logic [15:0]  adp_rsp_hdr,
  output logic [255:0] adp_rsp_data,
  output logic         adp_cpl_valid,
  output logic [15:0]  adp_cpl_hdr
);

  bit ready_seen_low = 0;

  initial begin
    adp_crd_req = 0;
    adp_crd_pw = 0;
    adp_crd_rsp = 0;
    adp_rsp_valid = 0;
    adp_rsp_hdr = 0;
    adp_rsp_data = 0;
    adp_cpl_valid = 0;
    adp_cpl_hdr = 0;
  end

  task automatic drive_idle();
    adp_crd_req = 0;
    adp_crd_pw = 0;
    adp_crd_rsp = 0;
    adp_rsp_valid = 0;
    adp_rsp_hdr = 0;
    adp_rsp_data = 0;
    adp_cpl_valid = 0;
    adp_cpl_hdr = 0;
  endtask

  // Inputs that the block must ignore while adp_ready is low
  task automatic drive_junk();
    adp_crd_req = 8'(draw(SOURCE_ADAPTER));
    adp_crd_pw = 8'(draw(SOURCE_ADAPTER));
    adp_crd_rsp = 8'(draw(SOURCE_ADAPTER));
    adp_rsp_valid = 1'(draw(SOURCE_ADAPTER));
    adp_rsp_hdr = 16'(draw(SOURCE_ADAPTER)) & 16'h7FFF;
    adp_rsp_data = {8{draw(SOURCE_ADAPTER)}};
    adp_cpl_valid = 1'(draw(SOURCE_ADAPTER));
    adp_cpl_hdr = 16'(draw(SOURCE_ADAPTER));
  endtask

  // Request and write data
  task automatic observe_requests();
    zha_line line;
    if (write_second_beat != null) begin
      line = write_second_beat;
      write_second_beat = null;
      if (!adp_wdat_valid || !adp_wdat_last)
        report_error($sformatf("second beat of %s missing (valid %b last %b)", line.describe(), adp_wdat_valid,
                               adp_wdat_last));
      else begin
        if (adp_wdat_data != line.data[511:256])
          report_error($sformatf("second beat of %s: %064h, expected %064h", line.describe(), adp_wdat_data,
                                 line.data[511:256]));
        die_memory[line.line_address] = {adp_wdat_data, line.data[255:0]};
        rate_write_lines++;
        schedule_write(line);
      end
    end else if (adp_wdat_valid && !(adp_req_valid && adp_req_hdr[1:0] != OP_READ))
      report_error("adp_wdat_valid without a write line");

    if (!adp_req_valid)
      return;
    line = model.issue(adp_req_die, adp_req_hdr);
    if (line == null)
      return;
    if (line.die != adp_req_die)
      report_error($sformatf("%s sent to die %0d", line.describe(), adp_req_die));
    if (line.kind == OP_POSTED) begin
      credit_pw[line.die]--;
      take_credit(line, CREDIT_PW);
    end else begin
      credit_req[line.die]--;
      credit_rsp[line.die]--;
      take_credit(line, CREDIT_REQ);
      take_credit(line, CREDIT_RSP);
    end
    if (line.kind == OP_READ) begin
      schedule_read(line);
      return;
    end
    if (!adp_wdat_valid || adp_wdat_last)
      report_error($sformatf("first beat of %s missing (valid %b last %b)", line.describe(), adp_wdat_valid,
                             adp_wdat_last));
    else if (adp_wdat_data != line.data[255:0])
      report_error($sformatf("first beat of %s: %064h, expected %064h", line.describe(), adp_wdat_data,
                             line.data[255:0]));
    write_second_beat = line;
  endtask

  // One read beat a cycle
  task automatic send_beat();
    zha_beat_event beat;
    int index;
    adp_rsp_valid = 0;
    adp_rsp_hdr = 0;
    adp_rsp_data = 0;
    if (forced_beats.size() != 0) begin
      beat = forced_beats.pop_front();
      if (beat == null)
        return;
    end else begin
      if (hold_beats)
        return;
      index = pick_beat();
      if (index < 0)
        return;
      beat = pending_beats[index];
      pending_beats.delete(index);
    end
    adp_rsp_valid = 1;
    adp_rsp_hdr = {1'b0, beat.status, beat.beat, beat.line.id[8:0], beat.line.die};
    adp_rsp_data = beat.data;
    model.beat_returned(9'(beat.line.id), beat.beat);
    beats_sent++;
    if (beat.line.beats_returned == 2'b11)
      return_credit(beat.line.die, CREDIT_RSP);
  endtask

  // One completion a cycle
  task automatic send_completion();
    zha_completion_event completion;
    adp_cpl_valid = 0;
    adp_cpl_hdr = 0;
    if (hold_completions)
      return;
    completion = pick_completion();
    if (completion == null)
      return;
    adp_cpl_valid = 1;
    adp_cpl_hdr[2:0] = completion.line.die;
    adp_cpl_hdr[4:3] = completion.line.kind;
    adp_cpl_hdr[13:5] = (completion.line.kind == OP_WRITE) ? 9'(completion.line.id) : 9'(draw(SOURCE_ADAPTER));
    adp_cpl_hdr[15:14] = completion.status;
    model.line_completed(completion.line);
    completions_sent++;
    return_credit(completion.line.die, completion.line.kind == OP_WRITE ? CREDIT_RSP : CREDIT_PW);
  endtask

  task automatic send_credits();
    zha_credit_event event_item;
    for (int i = credit_returns.size() - 1; i >= 0; i--)
      if (credit_returns[i].due <= cycle) begin
        event_item = credit_returns[i];
        credits_to_send[event_item.die][event_item.kind]++;
        credit_returns.delete(i);
      end
    for (int d = 0; d < NUM_DIES; d++) begin
      adp_crd_req[d] = credits_to_send[d][CREDIT_REQ] > 0 && !withhold[d][CREDIT_REQ];
      adp_crd_pw[d] = credits_to_send[d][CREDIT_PW] > 0 && !withhold[d][CREDIT_PW];
      adp_crd_rsp[d] = credits_to_send[d][CREDIT_RSP] > 0 && !withhold[d][CREDIT_RSP];
      if (adp_crd_req[d]) begin
        credits_to_send[d][CREDIT_REQ]--;
        credit_req[d]++;
        record_pulse(d, CREDIT_REQ);
      end
      if (adp_crd_pw[d]) begin
        credits_to_send[d][CREDIT_PW]--;
        credit_pw[d]++;
        record_pulse(d, CREDIT_PW);
      end
      if (adp_crd_rsp[d]) begin
        credits_to_send[d][CREDIT_RSP]--;
        credit_rsp[d]++;
        record_pulse(d, CREDIT_RSP);
      end
      if (credit_req[d] > 63 || credit_pw[d] > 63 || credit_rsp[d] > 63)
        report_error($sformatf("bench: more than 63 credits pulsed and not yet taken at die %0d", d));
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n || main_reset) begin
      if (link_up)
        adapter_reset();
      link_up = 0;
      ready_seen_low = 0;
      if (junk_inputs && adp_ready === 1'b0)
        drive_junk();
      else
        drive_idle();
    end else if (!adp_ready) begin
      ready_seen_low = 1;
      if (adp_req_valid || adp_wdat_valid)
        report_error("adp_req or adp_wdat valid while adp_ready is low");
      if (junk_inputs)
        drive_junk();
      else
        drive_idle();
    end else if (!link_up && !ready_seen_low) begin
      drive_idle();
    end else begin
      if (!link_up) begin
        link_up = 1;
        send_initial_credits();
      end
      observe_requests();
      send_beat();
      send_completion();
      send_credits();
    end
  end

endmodule
