module mud_res_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic [11:0] res_tuser,
  output logic        res_tlast,

  output logic        res_ren,
  output logic [5:0]  res_raddr,
  input  logic [63:0] res_rdata,

  input  logic        res_alloc,
  input  logic [11:0] res_alloc_user,
  input  logic        res_commit,
  output logic        res_release
);

  // user of each entry
  logic [11:0] entry_user [0:15];
  logic [3:0]  alloc_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_entry <= 4'd0;
    end else if (res_alloc) begin
      alloc_entry <= alloc_entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (res_alloc) begin
      entry_user[alloc_entry] <= res_alloc_user;
    end
  end

  // beats in the read pipeline
  // The macro output holds a beat until the next read, so it serves as the first stage. The read
  // data register hands its beat on to the port registers, or to the skid register while the port
  // holds a beat that is not taken. Only the port registers, the skid's valid and the release see
  // res_tready, so the earlier stages move on registered state alone.
  logic        macro_valid;
  logic [11:0] macro_user;
  logic        macro_last;
  logic        fetch_valid;
  logic [63:0] fetch_data;
  logic [11:0] fetch_user;
  logic        fetch_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [11:0] skid_user;
  logic        skid_last;
  logic        out_valid;
  logic        out_load;
  logic        hand_on;
  logic        fetch_load;
  logic        transfer;

  assign transfer = out_valid && res_tready;
  assign out_load = !out_valid || res_tready;
  assign hand_on = fetch_valid && !skid_valid;
  assign fetch_load = !fetch_valid || !skid_valid;

  // reads of committed entries
  // Both pointers carry a wrap bit, so sixteen committed entries differ from none.
  logic [4:0] commit_pointer;
  logic [4:0] read_pointer;
  logic [1:0] read_word;
  logic       issue;

  assign issue = commit_pointer != read_pointer && (!macro_valid || fetch_load);
  assign res_ren = issue;
  assign res_raddr = {read_pointer[3:0], read_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pointer <= 5'd0;
    end else if (res_commit) begin
      commit_pointer <= commit_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      read_word <= 2'd0;
    end else if (issue) begin
      read_word <= read_word + 2'd1;
      if (read_word == 2'd3) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // macro output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= issue || (macro_valid && !fetch_load);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      macro_user <= entry_user[read_pointer[3:0]];
      macro_last <= read_word == 2'd3;
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load && macro_valid) begin
      fetch_data <= res_rdata;
      fetch_user <= macro_user;
      fetch_last <= macro_last;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_load && (skid_valid || hand_on);
    end
  end

  always_ff @(posedge clk) begin
    if (hand_on) begin
      skid_data <= fetch_data;
      skid_user <= fetch_user;
      skid_last <= fetch_last;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        res_tdata <= skid_data;
      end else if (fetch_valid) begin
        res_tdata <= fetch_data;
      end
    end
  end

  // The sideband is reset so that no control output is unknown after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tuser <= 12'd0;
      res_tlast <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        res_tuser <= skid_user;
        res_tlast <= skid_last;
      end else if (fetch_valid) begin
        res_tuser <= fetch_user;
        res_tlast <= fetch_last;
      end
    end
  end

  assign res_tvalid = out_valid && port_rst_n;

  // release after the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_release <= 1'b0;
    end else begin
      res_release <= transfer && res_tlast;
    end
  end

  // entry accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(macro_valid && issue && !fetch_load))
        else $error("results read overwrote a beat that was not taken");
      assert (!(res_commit && commit_pointer == {!read_pointer[4], read_pointer[3:0]}))
        else $error("results entry committed beyond sixteen");
    end
  end

endmodule
