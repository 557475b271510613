// Zander-HA testbench: fabric request, write data and response channels
module zha_fabric_agent
  import zha_ref_pkg::*;
  import zha_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [127:0] fab_req_hdr,
  output logic         fab_wdat_valid,
  input  logic         fab_wdat_ready,
  output logic [255:0] fab_wdat_data,
  output logic         fab_wdat_last,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [31:0]  fab_rsp_hdr,
  input  logic [255:0] fab_rsp_data
);

  zha_request header_current;
  zha_request data_current;
  int data_beat = 0;
  bit data_may_lead = 0;
  int ready_phase = 0;
  bit held_valid = 0;
  bit data_waiting = 0;
  bit present = 0;
  bit [31:0] held_header = 0;
  bit [255:0] held_data = 0;

  initial begin
    fab_req_valid = 0;
    fab_req_hdr = 0;
    fab_wdat_valid = 0;
    fab_wdat_data = 0;
    fab_wdat_last = 0;
    fab_rsp_ready = 0;
  end

  function automatic bit beat_last(zha_request request, int beat);
    int final_beat;
    final_beat = 2 * request.lines - 1;
    if (!request.bad_last)
      return beat == final_beat;
    if (request.lines > 1)
      return beat == final_beat - 2;
    return 0;
  endfunction

  // Header channel
  always @(negedge clk) begin
    if (!rst_n || !block_ready) begin
      header_current = null;
      if (junk_inputs && !rst_n && fab_req_ready === 1'b0) begin
        fab_req_valid = 1'(draw(SOURCE_HEADER));
        fab_req_hdr = {4{draw(SOURCE_HEADER)}};
      end else begin
        fab_req_valid = 0;
        fab_req_hdr = 0;
      end
    end else begin
      if (header_current == null && request_queue.size() != 0 && draw_range(SOURCE_HEADER, 0, 99) >= request_gap_pct)
        header_current = request_queue.pop_front();
      // Draw the idle filler first and give no else branch, so that Verilator does not fold the choice into
      // a select that calls header() on a null handle
      fab_req_valid = header_current != null;
      fab_req_hdr = {4{draw(SOURCE_HEADER)}};
      if (header_current != null)
        fab_req_hdr = header_current.header();
      if (fab_req_valid && fab_req_ready) begin
        model.accept(header_current);
        header_current = null;
      end
    end
  end

  // Write data channel
  always @(negedge clk) begin
    if (!rst_n || !block_ready) begin
      data_current = null;
      data_waiting = 0;
      if (junk_inputs && !rst_n && fab_wdat_ready === 1'b0) begin
        fab_wdat_valid = 1'(draw(SOURCE_DATA));
        fab_wdat_data = {8{draw(SOURCE_DATA)}};
        fab_wdat_last = 1'(draw(SOURCE_DATA));
      end else begin
        fab_wdat_valid = 0;
        fab_wdat_data = 0;
        fab_wdat_last = 0;
      end
    end else begin
      if (data_current == null && data_queue.size() != 0) begin
        data_current = data_queue.pop_front();
        data_beat = 0;
        data_may_lead = (data_lead == 1) || (data_lead == 2 && draw_range(SOURCE_DATA, 0, 1) == 1);
      end
      present = 0;
      if (data_current != null)
        if (data_may_lead || (data_current.accept_cycle >= 0 && data_current.accept_cycle < cycle))
          present = data_waiting || draw_range(SOURCE_DATA, 0, 99) >= data_gap_pct;
      fab_wdat_valid = present;
      fab_wdat_data = {8{draw(SOURCE_DATA)}};
      fab_wdat_last = 1'(draw(SOURCE_DATA));
      if (present) begin
        fab_wdat_data = data_current.data[data_beat / 2][256 * (data_beat % 2) +: 256];
        fab_wdat_last = beat_last(data_current, data_beat);
      end
      data_waiting = present && !fab_wdat_ready;
      if (present && fab_wdat_ready) begin
        if (data_beat == 1)
          data_current.first_line_data_cycle = cycle;
        data_beat++;
        if (data_beat == 2 * data_current.lines)
          data_current = null;
      end
    end
  end

  // Response channel
  always @(negedge clk) begin
    bit ready;
    case (ready_mode)
      1: ready = draw_range(SOURCE_READY, 0, 99) >= ready_low_pct;
      2: begin
        ready_phase = (ready_phase + 1) % 96;
        ready = ready_phase < 64 || ready_phase % 5 == 0;
      end
      default: ready = 1;
    endcase
    fab_rsp_ready = ready;
    if (rst_n && block_ready) begin
      model.record_ready(ready);
      if (held_valid && (!fab_rsp_valid || fab_rsp_hdr != held_header || fab_rsp_data != held_data))
        report_error($sformatf("fab_rsp changed while held: valid %b header %08h, was %08h", fab_rsp_valid,
                               fab_rsp_hdr, held_header));
      if (fab_rsp_valid && ready) begin
        if (fab_rsp_hdr[31:27] != 0)
          report_error($sformatf("fab_rsp_hdr reserved bits set: %08h", fab_rsp_hdr));
        model.response(fab_rsp_hdr, fab_rsp_data);
      end
      held_valid = fab_rsp_valid && !ready;
      held_header = fab_rsp_hdr;
      held_data = fab_rsp_data;
    end else
      held_valid = 0;
  end

endmodule
