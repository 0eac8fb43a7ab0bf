// APB master on apb_pclk

  bit apb_abort;
  logic [31:0] apb_last_data;
  bit apb_last_error;
  bit apb_last_ended;
  longint unsigned apb_start_cycle;
  longint unsigned apb_end_cycle;
  real apb_end_time;

  // register mirrors follow every completed write
  function automatic void mirror_write(input logic [11:0] address, input logic [31:0] data);
    int offset;
    if (address[11:2] == REG_TIMEOUT[11:2]) begin
      timeout_units = data[7:0] < TIMEOUT_MIN ? TIMEOUT_MIN : data[7:0];
    end else if (address >= 12'h400 && address < 12'hA00) begin
      offset = int'(address) - 'h400;
      chip_order[offset / 'h40][(offset % 'h40) / 4] = data[4:0];
    end else if (address >= 12'hA00 && address < 12'hB80) begin
      offset = int'(address) - 'hA00;
      counters[offset / 'h10][(offset % 'h10) / 4] = '0;
    end else if (address >= 12'hC00 && address < 12'hD80 && address[3:2] == 2'b00) begin
      offset = int'(address) - 'hC00;
      if (link_masked[offset / 'h10] != data[0])
        mask_link(offset / 'h10, data[0]);
    end
  endfunction

  function automatic logic [11:0] chip_order_address(input int l, input int c);
    return 12'('h400 + 'h40 * l + 4 * c);
  endfunction

  function automatic logic [11:0] counter_address(input int l, input int k);
    return 12'('hA00 + 'h10 * l + 4 * k);
  endfunction

  function automatic logic [11:0] mask_address(input int l);
    return 12'('hC00 + 'h10 * l);
  endfunction

  class Apb;

    // signals change just after a pclk edge
    static task automatic sync();
      @(posedge apb_pclk);
      #1;
    endtask

    // One transfer from a drive point. It ends at pready, or early when the bench
    // resets the APB domain (apb_abort).
    static task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
      int waited = 0;
      apb_last_ended = 1'b0;
      apb_last_error = 1'b0;
      apb_last_data = '0;
      apb_start_cycle = cycle;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge apb_pclk);
      #1;
      if (apb_abort)
        return;
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (apb_abort)
          return;
        if (apb_pready === 1'b1) begin
          apb_last_data = apb_prdata;
          apb_last_error = apb_pslverr;
          apb_last_ended = 1'b1;
          apb_end_cycle = cycle;
          apb_end_time = $realtime;
          break;
        end
        waited++;
        if (waited > 100) begin
          fail($sformatf("APB access to %03h gets no pready", address));
          break;
        end
      end
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    endtask

    static task automatic write(input logic [11:0] address, input logic [31:0] data);
      Apb::sync();
      Apb::transfer(1'b1, address, data);
      if (!apb_last_ended)
        fail($sformatf("APB write to %03h did not end", address));
      else if (apb_last_error)
        fail($sformatf("APB write to %03h ended with pslverr", address));
      else
        mirror_write(address, data);
    endtask

    static task automatic read(input logic [11:0] address, output logic [31:0] data);
      Apb::sync();
      Apb::transfer(1'b0, address, '0);
      data = apb_last_data;
      if (!apb_last_ended)
        fail($sformatf("APB read of %03h did not end", address));
      else if (apb_last_error)
        fail($sformatf("APB read of %03h ended with pslverr", address));
    endtask

    static task automatic check(input logic [11:0] address, input logic [31:0] expected, input string what = "");
      logic [31:0] data;
      Apb::read(address, data);
      if (apb_last_ended && !apb_last_error && data !== expected)
        fail($sformatf("APB read of %03h %s gives %08h, expected %08h", address, what, data, expected));
    endtask

    // counters against the prediction
    static task automatic compare_counters(input int kind_first = 0, input int kind_last = 3);
      for (int l = 0; l < LINKS; l++)
        for (int k = kind_first; k <= kind_last; k++)
          Apb::check(counter_address(l, k), {16'd0, counters[l][k]}, $sformatf("(link %0d counter %0d)", l, k));
    endtask

    // APB reset at its minimum length, released just after a pclk edge
    static task automatic reset_pulse();
      real asserted;
      apb_presetn = 1'b0;
      apb_abort = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      asserted = $realtime;
      #0.1;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail("pready or pslverr high while apb_presetn is low");
      while ($realtime < asserted + 50.0) begin
        @(posedge apb_pclk);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail("pready or pslverr high while apb_presetn is low");
      end
      #1;
      apb_presetn = 1'b1;
      apb_abort = 1'b0;
    endtask

    // A read started as the core leaves reset may end with pslverr, and a retry must then succeed.
    static task automatic after_core_reset(input logic [11:0] address, input logic [31:0] expected);
      Apb::transfer(1'b0, address, '0);
      if (!apb_last_ended) begin
        fail("APB access after the core reset did not end");
      end else if (apb_last_error) begin
        if (apb_last_data !== '0)
          fail("APB access ended with pslverr but read data are not 0");
        Wait::cycles(16);
        Apb::check(address, expected, "(retry after the core reset)");
      end else if (apb_last_data !== expected) begin
        fail($sformatf("APB read of %03h in the first cycle after the core reset gives %08h", address, apb_last_data));
      end
    endtask

    // an access that must end with pslverr
    static task automatic refused(input bit write, input logic [11:0] address);
      Apb::sync();
      Apb::transfer(write, address, 32'hFFFF_FFFF);
      if (!apb_last_ended || !apb_last_error)
        fail($sformatf("access to %03h ends without pslverr", address));
      if (!write && apb_last_data !== '0)
        fail($sformatf("failed read of %03h returns %08h", address, apb_last_data));
    endtask

  endclass
