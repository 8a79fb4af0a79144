`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int RESET_PCLK_CYCLES = 20;
  localparam int IDLE_PCLK_CYCLES = 50;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  logic l2t_req_valid;
  logic l2t_req_ready;
  logic [55:0] l2t_req_data;
  logic l2t_fill_valid;
  logic l2t_fill_ready;
  logic [95:0] l2t_fill_data;
  logic cache_req_valid;
  logic cache_req_ready;
  logic [45:0] cache_req_addr;
  logic [1:0] cache_req_op;
  logic [2:0] cache_req_word;
  logic [2:0] cache_req_tag;
  logic [63:0] cache_req_wdata;
  logic cache_rsp_valid;
  logic [2:0] cache_rsp_tag;
  logic [511:0] cache_rsp_data;
  logic snoop_valid;
  logic [45:0] snoop_addr;
  logic snoop_rsp_valid;
  logic snoop_rsp_retry;
  logic ld_valid;
  logic [15:0] ld_pc;
  logic [35:0] ld_vpn;
  logic st_wait_valid;
  logic st_wait_ready;
  logic [9:0] st_wait_id;
  logic [35:0] st_wait_vpn;
  logic st_rel_valid;
  logic st_rel_ready;
  logic [9:0] st_rel_id;
  logic st_rel_fault;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic bist_mode;
  logic bist_done;
  logic bist_fail;

  pmh_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .l2t_req_valid(l2t_req_valid),
    .l2t_req_ready(l2t_req_ready),
    .l2t_req_data(l2t_req_data),
    .l2t_fill_valid(l2t_fill_valid),
    .l2t_fill_ready(l2t_fill_ready),
    .l2t_fill_data(l2t_fill_data),
    .cache_req_valid(cache_req_valid),
    .cache_req_ready(cache_req_ready),
    .cache_req_addr(cache_req_addr),
    .cache_req_op(cache_req_op),
    .cache_req_word(cache_req_word),
    .cache_req_tag(cache_req_tag),
    .cache_req_wdata(cache_req_wdata),
    .cache_rsp_valid(cache_rsp_valid),
    .cache_rsp_tag(cache_rsp_tag),
    .cache_rsp_data(cache_rsp_data),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .snoop_rsp_valid(snoop_rsp_valid),
    .snoop_rsp_retry(snoop_rsp_retry),
    .ld_valid(ld_valid),
    .ld_pc(ld_pc),
    .ld_vpn(ld_vpn),
    .st_wait_valid(st_wait_valid),
    .st_wait_ready(st_wait_ready),
    .st_wait_id(st_wait_id),
    .st_wait_vpn(st_wait_vpn),
    .st_rel_valid(st_rel_valid),
    .st_rel_ready(st_rel_ready),
    .st_rel_id(st_rel_id),
    .st_rel_fault(st_rel_fault),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #0.5555 clk = !clk;
  always #5 pclk = !pclk;

  // control outputs by domain, each reduced to one bit that is x when any of its bits is x or z
  localparam int MAIN_CONTROLS = 7;
  localparam int APB_CONTROLS = 5;

  logic [MAIN_CONTROLS-1:0] main_controls;
  logic [APB_CONTROLS-1:0] apb_controls;

  assign main_controls = {l2t_req_ready, l2t_fill_valid, cache_req_valid, snoop_rsp_valid, snoop_rsp_retry,
                          st_wait_ready, st_rel_valid};
  assign apb_controls = {apb_pready, apb_pslverr, bist_done, bist_fail, ^apb_prdata};

  function automatic string main_name(int i);
    case (i)
      0: return "st_rel_valid";
      1: return "st_wait_ready";
      2: return "snoop_rsp_retry";
      3: return "snoop_rsp_valid";
      4: return "cache_req_valid";
      5: return "l2t_fill_valid";
      default: return "l2t_req_ready";
    endcase
  endfunction

  function automatic string apb_name(int i);
    case (i)
      0: return "apb_prdata (any bit)";
      1: return "bist_fail";
      2: return "bist_done";
      3: return "apb_pslverr";
      default: return "apb_pready";
    endcase
  endfunction

  int main_edges = -1;
  int apb_edges = -1;
  int main_release = -1;
  int apb_release = -1;
  int main_samples = 0;
  int apb_samples = 0;
  int main_unknown [MAIN_CONTROLS];
  int apb_unknown [APB_CONTROLS];
  int main_first [MAIN_CONTROLS];
  int apb_first [APB_CONTROLS];
  int main_last [MAIN_CONTROLS];
  int apb_last [APB_CONTROLS];
  int unknown_at_start = -1;
  int errors;
  bit checking = 1'b1;

  // edges counted from the first rising edge after each reset pin falls, which is edge 0
  always @(posedge clk) begin
    if (main_edges >= 0 || rst_n === 1'b0) begin
      main_edges <= main_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (apb_edges >= 0 || presetn === 1'b0) begin
      apb_edges <= apb_edges + 1;
    end
  end

  // sampled at the falling edge after each rising edge from edge 0 on
  always @(negedge clk) begin
    if (unknown_at_start < 0) begin
      unknown_at_start = $countbits({main_controls, apb_controls}, 1'bx, 1'bz);
    end
    if (checking && main_edges >= 0) begin
      main_samples++;
      for (int i = 0; i < MAIN_CONTROLS; i++) begin
        if ($isunknown(main_controls[i])) begin
          if (main_unknown[i] == 0) begin
            main_first[i] = main_edges;
          end
          main_unknown[i]++;
          main_last[i] = main_edges;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && apb_edges >= 0) begin
      apb_samples++;
      for (int i = 0; i < APB_CONTROLS; i++) begin
        if ($isunknown(apb_controls[i])) begin
          if (apb_unknown[i] == 0) begin
            apb_first[i] = apb_edges;
          end
          apb_unknown[i]++;
          apb_last[i] = apb_edges;
        end
      end
    end
  end

  initial begin
    l2t_req_valid = 1'b0;
    l2t_req_data = 'x;
    l2t_fill_ready = 1'b1;
    cache_req_ready = 1'b1;
    cache_rsp_valid = 1'b0;
    cache_rsp_tag = 'x;
    cache_rsp_data = 'x;
    snoop_valid = 1'b0;
    snoop_addr = 'x;
    ld_valid = 1'b0;
    ld_pc = 'x;
    ld_vpn = 'x;
    st_wait_valid = 1'b0;
    st_wait_id = 'x;
    st_wait_vpn = 'x;
    st_rel_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    bist_mode = 1'b0;

    // both pins fall between edges, from an unknown level
    #2.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_PCLK_CYCLES * 10.0);
    rst_n = 1'b1;
    main_release = main_edges;
    #3.1;
    presetn = 1'b1;
    apb_release = apb_edges;

    // idle after release
    #(IDLE_PCLK_CYCLES * 10.0);
    checking = 1'b0;
    $display("XCHECK %0d of %0d control outputs unknown before reset", unknown_at_start,
             MAIN_CONTROLS + APB_CONTROLS);
    $display("XCHECK %0d clk edges sampled from the first after rst_n fell, rst_n rose after edge %0d",
             main_samples, main_release);
    $display("XCHECK %0d pclk edges sampled from the first after presetn fell, presetn rose after edge %0d",
             apb_samples, apb_release);
    errors = 0;
    for (int i = MAIN_CONTROLS - 1; i >= 0; i--) begin
      if (main_unknown[i] > 0) begin
        errors++;
        $display("XCHECK FAIL %s unknown at %0d of %0d clk edges, first %0d, last %0d", main_name(i),
                 main_unknown[i], main_samples, main_first[i], main_last[i]);
      end else begin
        $display("XCHECK %s known at %0d clk edges, ends at %b", main_name(i), main_samples, main_controls[i]);
      end
    end
    for (int i = APB_CONTROLS - 1; i >= 0; i--) begin
      if (apb_unknown[i] > 0) begin
        errors++;
        $display("XCHECK FAIL %s unknown at %0d of %0d pclk edges, first %0d, last %0d", apb_name(i),
                 apb_unknown[i], apb_samples, apb_first[i], apb_last[i]);
      end else begin
        $display("XCHECK %s known at %0d pclk edges, ends at %b", apb_name(i), apb_samples, apb_controls[i]);
      end
    end
    if (errors == 0 && main_samples > 0 && apb_samples > 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
