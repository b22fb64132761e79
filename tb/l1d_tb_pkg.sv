// ============================================================================
// l1d_tb_pkg.sv  Testbench memories, random source and failure count
// ============================================================================

`timescale 1ns/1ps

package l1d_tb_pkg;

  // --------------------------------------------------------------------------
  // Request codes
  // --------------------------------------------------------------------------
  localparam logic [1:0] OP_LOAD     = 2'd0;
  localparam logic [1:0] OP_STORE    = 2'd1;
  localparam logic [1:0] OP_RELEASE  = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam int         FAILURE_LIMIT = 12;

  // Order in which the L2 model returns fills that are due
  localparam int unsigned FILL_RANDOM   = 0;
  localparam int unsigned FILL_NEWEST   = 1;
  localparam int unsigned FILL_OLDEST   = 2;

  // Inputs change this long after the clock edge, so a flop on a gated or
  // buffered clock never sees the new value at the edge that launched it.
  localparam real        DRIVE_DELAY   = 0.1;
  localparam real        APB_DELAY     = 1.0;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  int unsigned cycle    = 0;
  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // Own xorshift generator, so a run repeats whatever the simulator does to
  // $urandom. Static class methods are called rather than copied into every
  // caller, which keeps the compiled bench small.
  class l1d_random;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(int unsigned value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0)
        state = 1;
    endfunction

    static function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    static function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return word() % limit;
    endfunction

    static function logic [511:0] bits512();
      logic [511:0] value;
      for (int w = 0; w < 16; w++)
        value[32*w +: 32] = word();
      return value;
    endfunction

    static function logic [543:0] bits544();
      logic [543:0] value;
      for (int w = 0; w < 17; w++)
        value[32*w +: 32] = word();
      return value;
    endfunction
  endclass

  function automatic void random_seed(int unsigned seed);
    l1d_random::seed(seed);
  endfunction

  function automatic int unsigned random32();
    return l1d_random::word();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return l1d_random::below(limit);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + l1d_random::below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return l1d_random::below(100) < percent;
  endfunction

  function automatic logic [511:0] random_bits512();
    return l1d_random::bits512();
  endfunction

  function automatic logic [63:0] random_bits64();
    return {l1d_random::word(), l1d_random::word()};
  endfunction

  // --------------------------------------------------------------------------
  // Initial memory contents
  // --------------------------------------------------------------------------
  function automatic logic [7:0] initial_byte(logic [33:0] address);
    logic [31:0] mixed;
    mixed = address[31:0] * 32'h9E37_79B1 ^ {30'd0, address[33:32]} * 32'h85EB_CA6B;
    return mixed[31:24] ^ mixed[15:8];
  endfunction

  function automatic logic [511:0] initial_half(logic [27:0] half);
    logic [511:0] value;
    for (int b = 0; b < 64; b++)
      value[8*b +: 8] = initial_byte({half, 6'(b)});
    return value;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] enables);
    logic [511:0] mask;
    for (int b = 0; b < 64; b++)
      mask[8*b +: 8] = {8{enables[b]}};
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Flat memory of half-lines
  // --------------------------------------------------------------------------
  class l1d_memory;
    logic [511:0] halves [bit [27:0]];

    function logic [511:0] read(logic [27:0] half);
      if (halves.exists(half))
        return halves[half];
      return initial_half(half);
    endfunction

    function void write(logic [27:0] half, logic [511:0] data, logic [63:0] enables);
      logic [511:0] mask;
      if (enables == 0)
        return;
      mask = byte_mask(enables);
      halves[half] = (read(half) & ~mask) | (data & mask);
    endfunction

    function void write_sector(logic [28:0] sector, logic [255:0] data, logic [31:0] enables);
      logic [63:0] half_enables;
      logic [511:0] half_data;
      half_enables = sector[0] ? {enables, 32'd0} : {32'd0, enables};
      half_data    = sector[0] ? {data, 256'd0} : {256'd0, data};
      write(sector[28:1], half_data, half_enables);
    endfunction

    function void copy_from(l1d_memory other);
      halves = other.halves;
    endfunction

    // Differences against another memory, first few printed
    function int unsigned compare(l1d_memory other, string label);
      int unsigned mismatches = 0;
      bit [27:0]   keys [$];
      foreach (halves[h])
        keys.push_back(h);
      foreach (other.halves[h])
        if (!halves.exists(h))
          keys.push_back(h);
      foreach (keys[k]) begin
        logic [511:0] mine;
        logic [511:0] theirs;
        mine   = read(keys[k]);
        theirs = other.read(keys[k]);
        if (mine !== theirs) begin
          mismatches++;
          if (mismatches <= 4)
            for (int s = 0; s < 2; s++)
              if (mine[256*s +: 256] !== theirs[256*s +: 256])
                fail($sformatf("%s: sector address %h expected %h seen %h", label,
                               {keys[k], 1'(s)}, mine[256*s +: 256], theirs[256*s +: 256]));
        end
      end
      return mismatches;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // LSU requests waiting for the driver
  // --------------------------------------------------------------------------
  typedef struct {
    logic [1:0]   op;
    logic [33:0]  addr;
    logic [511:0] wdata;
    logic [63:0]  be;
    int unsigned  gap;
  } l1d_request;

  class l1d_requests;
    static l1d_request queue [$];

    static function void push(logic [1:0] op, logic [33:0] addr, logic [511:0] wdata, logic [63:0] be,
                              int unsigned gap);
      l1d_request request;
      request.op    = op;
      request.addr  = addr;
      request.wdata = wdata;
      request.be    = be;
      request.gap   = gap;
      queue.push_back(request);
    endfunction

    static function void load(logic [33:0] addr, logic [63:0] be, int unsigned gap);
      push(OP_LOAD, addr, l1d_random::bits512(), be, gap);
    endfunction

    static function void store(logic [33:0] addr, logic [63:0] be, int unsigned gap);
      push(OP_STORE, addr, l1d_random::bits512(), be, gap);
    endfunction

    static function void release_line(logic [33:0] addr, int unsigned gap);
      push(OP_RELEASE, addr, l1d_random::bits512(), {l1d_random::word(), l1d_random::word()}, gap);
    endfunction

    static function void reserved(logic [33:0] addr, logic [63:0] be);
      push(OP_RESERVED, addr, l1d_random::bits512(), be, 0);
    endfunction

    // Nonzero and not all 64
    static function logic [63:0] partial_enables();
      logic [63:0] enables;
      int unsigned first;
      int unsigned length;
      case (l1d_random::below(4))
        0: enables = {l1d_random::word(), l1d_random::word()};
        1: enables = 64'd1 << l1d_random::below(64);
        2: begin
          first   = l1d_random::below(64);
          length  = 1 + l1d_random::below(64 - first);
          enables = ((length == 64) ? '1 : ((64'd1 << length) - 1)) << first;
        end
        default: enables = {l1d_random::word(), l1d_random::word()} & {l1d_random::word(), l1d_random::word()};
      endcase
      if (enables == 0 || enables == '1)
        enables = 64'h0000_00F0_0000_0F00;
      return enables;
    endfunction
  endclass

  l1d_memory reference_memory = new();
  l1d_memory l2_memory        = new();

  // Lines written since the last core reset, released at the end of a run
  bit stored_lines [bit [26:0]];

  // Lines in the order their drains started
  bit [26:0] drained_lines [$];

endpackage
