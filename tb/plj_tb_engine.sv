// =============================================================================
// plj_tb_engine.sv : RAID engine model for one slice
// =============================================================================

module plj_tb_engine #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,

  input  logic         gnt_valid,
  input  logic         gnt_reject,
  input  logic [15:0]  gnt_id,
  input  logic [31:0]  gnt_tag,

  input  logic         rp_valid,
  output logic         rp_ready,
  input  logic [127:0] rp_data,
  input  logic         rp_last
);

  import plj_ref_pkg::*;
  import plj_tb_pkg::*;

  plj_entry current = null;
  int       beat    = 0;

  initial begin
    in_valid = 1'b0;
    in_data  = '0;
    rp_ready = 1'b0;
  end

  function automatic logic [127:0] beat_data(plj_entry entry, int index);
    if (index == 0) return entry.desc;
    if (index % 2 == 1) return entry.old_beat[(index - 1) / 2];
    return entry.new_beat[(index - 1) / 2];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 0;
      in_data  <= '0;
      rp_ready <= 0;
      current  = null;
      beat     = 0;
      if (ctl != null) ctl.sending[SLICE] = 0;
    end else if (model != null) begin

      // Ingress handshake
      if (in_valid && in_ready) begin
        if (ctl.trace) model.note($sformatf("slice %0d ingress beat %0d of %s", SLICE, beat, current.name()));
        if (beat == 0) model.on_accept(current);
        beat++;
        if (beat == 1 + 2 * current.len) begin
          model.on_ingress_done(current);
          current = null;
          beat    = 0;
        end
      end

      // Grants and replayed records
      if (gnt_valid && ctl.trace) begin
        model.note($sformatf("slice %0d grant reject %0d id %0h tag %08h", SLICE, gnt_reject, gnt_id, gnt_tag));
      end
      if (gnt_valid) model.on_grant(SLICE, gnt_reject, gnt_id, gnt_tag);
      if (rp_valid && rp_ready) model.on_rp_beat(SLICE, rp_data, rp_last);

      // Next ingress beat, held until taken
      if (!(in_valid && !in_ready)) begin
        if (current == null && ctl.send_q[SLICE].size() != 0) begin
          current = ctl.send_q[SLICE].pop_front();
          beat    = 0;
        end
        if (current != null && !rng_pct(ctl.in_gap_pct)) begin
          in_valid <= 1;
          in_data  <= beat_data(current, beat);
        end else begin
          in_valid <= 0;
          in_data  <= '0;
        end
      end
      ctl.sending[SLICE] = (current != null);
      rp_ready <= rng_pct(ctl.rp_ready_pct);
    end
  end

endmodule
