package row_model_pkg;

  localparam int DEPTH = 6;
  // the reduction lanes of every block: 2 in the row's RTL. A bench built on a
  // copy of the row whose blocks take another LANES defines ROW_LANES to match.
`ifdef ROW_LANES
  localparam int LANES = `ROW_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int GROUPS = 64;
  localparam int ERRORS = 6;

  // blocks and ports
  localparam int TILES = 8;
  localparam int CENTER = 8;
  localparam int BLOCKS = 9;
  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam int NORTH = 2;
  localparam int SOUTH = 3;
  localparam int NOC = 2;

  // row endpoints: north i is i, south i is 8 + i
  localparam int ENDPOINTS = 17;
  localparam int ENDPOINT_NOC = 16;

  // error counters
  localparam int EMPTY_MASK = 0;
  localparam int UNEXPECTED_BRANCH = 1;
  localparam int NOT_GROUP = 2;
  localparam int CONFIG_SOURCE = 3;
  localparam int CONFIG_REJECT = 4;
  localparam int MIXED_JOIN = 5;

  // address map
  localparam int REG_GROUP = 'h000;
  localparam int REG_FLUSH = 'h040;
  localparam int REG_CREDIT_LIMIT = 'h080;
  localparam int REG_ERROR = 'h0C0;
  localparam int REG_IDENTITY = 'h0FF;

  localparam logic [15:0] REPLY_HEAD = 16'h0400;
  localparam logic [15:0] LINK_REPLY_HEAD = 16'hE001;
  localparam logic [15:0] LINK_RELEASE_HEAD = 16'hE000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  typedef struct packed {
    logic vc;
    logic [15:0] head;
    logic [127:0] data;
  } flit_t;

  typedef struct packed {
    logic root;
    logic [1:0] parent;
    logic [3:0] expected;
    logic [3:0] fork_mask;
  } entry_t;

  // a flit with what the scoreboard needs to know of its origin
  typedef struct {
    flit_t flit;
    int source;
    bit optional;
    bit reduced;
    bit mixed;
    longint cycle;
  } packet_t;

  function automatic string flit_text(flit_t flit);
    return $sformatf("vc %0d head %04h data %032h", flit.vc, flit.head, flit.data);
  endfunction

  function automatic bit fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  function automatic logic [31:0] fp32_add(logic [31:0] x, logic [31:0] y);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] swap;
    logic sign;
    int exponent;
    int shift;
    int lead;
    longint unsigned larger;
    longint unsigned smaller;
    longint unsigned sum;
    longint unsigned mantissa;
    longint unsigned rest;
    longint unsigned half;

    // subnormal inputs become zeros of their sign
    a = (x[30:23] == 0) ? {x[31], 31'b0} : x;
    b = (y[30:23] == 0) ? {y[31], 31'b0} : y;

    if (fp32_is_nan(a) || fp32_is_nan(b))
      return CANONICAL_NAN;
    if (fp32_is_inf(a) && fp32_is_inf(b) && a[31] != b[31])
      return CANONICAL_NAN;
    if (fp32_is_inf(a))
      return a;
    if (fp32_is_inf(b))
      return b;

    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // a holds the larger magnitude
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end

    // 26 guard bits, with the shifted-out bits jammed into the lowest one
    larger = longint'({1'b1, a[22:0]}) << 26;
    smaller = longint'({1'b1, b[22:0]}) << 26;
    shift = int'(a[30:23]) - int'(b[30:23]);
    if (shift > 50) begin
      smaller = 1;
    end else if (shift > 0) begin
      if ((smaller & ((64'd1 << shift) - 1)) != 0)
        smaller = (smaller >> shift) | 64'd1;
      else
        smaller = smaller >> shift;
    end

    sign = a[31];
    if (a[31] == b[31])
      sum = larger + smaller;
    else
      sum = larger - smaller;
    if (sum == 0)
      return 32'h0;

    lead = 63;
    while (sum[lead] == 1'b0)
      lead--;
    exponent = int'(a[30:23]) + lead - 49;
    if (exponent <= 0)
      return {sign, 31'b0};

    // round to nearest, ties to even
    shift = lead - 23;
    mantissa = sum >> shift;
    rest = sum & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && mantissa[0]))
      mantissa++;
    if (mantissa == (64'd1 << 24)) begin
      mantissa = mantissa >> 1;
      exponent++;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 23'b0};
    return {sign, exponent[7:0], mantissa[22:0]};
  endfunction

  // (a + b) + c on every word, a missing operand being negative zero
  function automatic logic [127:0] join_sum(logic [127:0] a, logic [127:0] b, logic [127:0] c);
    logic [127:0] sum;
    for (int word = 0; word < 4; word++)
      sum[32*word +: 32] = fp32_add(fp32_add(a[32*word +: 32], b[32*word +: 32]), c[32*word +: 32]);
    return sum;
  endfunction

  function automatic bit is_tile(int block);
    return block < TILES;
  endfunction

  function automatic int port_count(int block);
    return is_tile(block) ? 4 : 3;
  endfunction

  // port of a tile or the center that points at the chip NoC
  function automatic int noc_direction(int block);
    if (!is_tile(block))
      return NOC;
    return (block <= 3) ? EAST : WEST;
  endfunction

  // link port of a tile that faces away from the center
  function automatic int outer_direction(int block);
    return (block <= 3) ? WEST : EAST;
  endfunction

  class row_model;

    entry_t table_entry[BLOCKS][GROUPS];
    int credit_limit[BLOCKS][4][2];
    int error_count[BLOCKS][ERRORS];
    // Dynamic arrays of queues: Verilator 5.046 drops pushes from a class method into a fixed
    // array of more than 16 queues.
    packet_t waiting[][$];

    packet_t delivered[][$];
    string log_prefix = "model";
    bit verbose;

    function new();
      waiting = new[BLOCKS * 4];
      delivered = new[ENDPOINTS];
      reset();
    endfunction

    function void reset();
      for (int block = 0; block < BLOCKS; block++) begin
        for (int group = 0; group < GROUPS; group++)
          table_entry[block][group] = '0;
        for (int port = 0; port < 4; port++)
          for (int channel = 0; channel < 2; channel++)
            credit_limit[block][port][channel] = DEPTH;
        for (int counter = 0; counter < ERRORS; counter++)
          error_count[block][counter] = 0;
        for (int port = 0; port < 4; port++)
          waiting[4 * block + port].delete();
      end
    endfunction

    function void count_error(int block, int counter);
      if (error_count[block][counter] < 'hFFFF)
        error_count[block][counter]++;
      if (verbose)
        $display("%s: block %0d counts error %0d", log_prefix, block, counter);
    endfunction

    // where a flit leaving a block on a port goes: a neighbor block or a row endpoint
    function void link_target(int block, int port, output int next_block, output int next_port, output int endpoint);
      next_block = -1;
      next_port = -1;
      endpoint = -1;
      if (is_tile(block)) begin
        case (port)
          NORTH: endpoint = block;
          SOUTH: endpoint = 8 + block;
          EAST: begin
            if (block == 3) begin
              next_block = CENTER;
              next_port = WEST;
            end else if (block < 7) begin
              next_block = block + 1;
              next_port = WEST;
            end
          end
          default: begin
            if (block == 4) begin
              next_block = CENTER;
              next_port = EAST;
            end else if (block > 0) begin
              next_block = block - 1;
              next_port = EAST;
            end
          end
        endcase
      end else begin
        case (port)
          WEST: begin
            next_block = 3;
            next_port = EAST;
          end
          EAST: begin
            next_block = 4;
            next_port = WEST;
          end
          default: endpoint = ENDPOINT_NOC;
        endcase
      end
    endfunction

    // row endpoint to the block and port that receive from it
    static function void endpoint_port(int endpoint, output int block, output int port);
      if (endpoint == ENDPOINT_NOC) begin
        block = CENTER;
        port = NOC;
      end else if (endpoint < 8) begin
        block = endpoint;
        port = NORTH;
      end else begin
        block = endpoint - 8;
        port = SOUTH;
      end
    endfunction

    function logic [3:0] end_ports(int block);
      logic [3:0] mask;
      mask = '0;
      if (block == 0)
        mask[WEST] = 1'b1;
      if (block == 7)
        mask[EAST] = 1'b1;
      return mask;
    endfunction

    function logic [3:0] column_route(int block, logic [15:0] head);
      logic [7:0] selected;
      logic [3:0] mask;
      int first;
      int last;
      if (head[15:14] == 2'b00) begin
        selected = head[7:0];
      end else begin
        first = head[2:0];
        last = head[5:3];
        for (int column = 0; column < 8; column++)
          selected[column] = (column >= first && column <= last);
      end
      mask = '0;
      if (is_tile(block)) begin
        for (int column = 0; column < 8; column++) begin
          if (selected[column] && column < block)
            mask[WEST] = 1'b1;
          if (selected[column] && column > block)
            mask[EAST] = 1'b1;
        end
        if (selected[block] && head[8])
          mask[NORTH] = 1'b1;
        if (selected[block] && head[9])
          mask[SOUTH] = 1'b1;
      end else begin
        if (selected[3:0] != 0)
          mask[WEST] = 1'b1;
        if (selected[7:4] != 0)
          mask[EAST] = 1'b1;
      end
      if (head[10])
        mask[noc_direction(block)] = 1'b1;
      return mask;
    endfunction

    // send a packet out of a block on every port of a mask
    function void send(int block, logic [3:0] mask, packet_t packet);
      int next_block;
      int next_port;
      int endpoint;
      for (int port = 0; port < port_count(block); port++) begin
        if (mask[port]) begin
          link_target(block, port, next_block, next_port, endpoint);
          if (endpoint >= 0)
            delivered[endpoint].push_back(packet);
          else if (next_block >= 0)
            arrive(next_block, next_port, packet);
          else
            $error("%s: block %0d sends on port %0d, which leads nowhere", log_prefix, block, port);
        end
      end
    endfunction

    // a flit presented at the row's inputs
    function void inject(int endpoint, packet_t packet);
      int block;
      int port;
      endpoint_port(endpoint, block, port);
      arrive(block, port, packet);
    endfunction

    function void arrive(int block, int port, packet_t packet);
      logic [3:0] mask;
      logic [15:0] head;
      head = packet.flit.head;

      if (packet.flit.vc == 1'b1) begin
        if (head[15:14] != 2'b10)
          count_error(block, NOT_GROUP);
        else
          reduction_arrive(block, port, packet);
        return;
      end

      if (head[15:14] == 2'b11) begin
        configuration_arrive(block, port, packet);
        return;
      end

      if (head[15:14] == 2'b10)
        mask = table_entry[block][head[5:0]].fork_mask;
      else
        mask = column_route(block, head);
      if (!is_tile(block))
        mask[3] = 1'b0;
      mask[port] = 1'b0;
      mask &= ~end_ports(block);
      if (mask == 0) begin
        count_error(block, EMPTY_MASK);
        return;
      end
      send(block, mask, packet);
    endfunction

    // reduction channel
    function void reduction_arrive(int block, int port, packet_t packet);
      entry_t entry;
      logic [3:0] mask;
      int group;
      group = packet.flit.head[5:0];
      entry = table_entry[block][group];
      if (!is_tile(block)) begin
        entry.expected[3] = 1'b0;
        entry.fork_mask[3] = 1'b0;
      end

      if (entry.expected == 0) begin
        mask = '0;
        if (entry.parent < port_count(block))
          mask[entry.parent] = 1'b1;
        mask[port] = 1'b0;
        mask &= ~end_ports(block);
        if (mask == 0) begin
          count_error(block, EMPTY_MASK);
          return;
        end
        send(block, mask, packet);
        return;
      end

      if (!entry.expected[port]) begin
        count_error(block, UNEXPECTED_BRANCH);
        return;
      end

      packet.mixed = 0;
      waiting[4 * block + port].push_back(packet);
      fire_joins(block);
      check_mixed(block);
    endfunction

    // a head waits while another expected branch of its group holds a head of another group
    function void check_mixed(int block);
      entry_t entry;
      int group;
      for (int port = 0; port < port_count(block); port++) begin
        if (waiting[4 * block + port].size() > 0 && !waiting[4 * block + port][0].mixed) begin
          group = waiting[4 * block + port][0].flit.head[5:0];
          entry = table_entry[block][group];
          for (int other = 0; other < port_count(block); other++) begin
            if (other != port && entry.expected[other] && waiting[4 * block + other].size() > 0 &&
                waiting[4 * block + other][0].flit.head[5:0] != group && !waiting[4 * block + port][0].mixed) begin
              waiting[4 * block + port][0].mixed = 1;
              count_error(block, MIXED_JOIN);
            end
          end
        end
      end
    endfunction

    function bit join_ready(int block, int group);
      entry_t entry;
      entry = table_entry[block][group];
      if (!is_tile(block))
        entry.expected[3] = 1'b0;
      if (entry.expected == 0)
        return 0;
      for (int port = 0; port < port_count(block); port++) begin
        if (entry.expected[port]) begin
          if (waiting[4 * block + port].size() == 0)
            return 0;
          if (waiting[4 * block + port][0].flit.head[5:0] != group)
            return 0;
        end
      end
      return 1;
    endfunction

    function void fire_joins(int block);
      bit fired;
      int group;
      do begin
        fired = 0;
        for (int port = 0; port < port_count(block) && !fired; port++) begin
          if (waiting[4 * block + port].size() > 0) begin
            group = waiting[4 * block + port][0].flit.head[5:0];
            if (join_ready(block, group)) begin
              fire(block, group);
              fired = 1;
            end
          end
        end
      end while (fired);
    endfunction

    function void fire(int block, int group);
      entry_t entry;
      packet_t operand[3];
      packet_t result;
      logic [3:0] mask;
      int count;
      entry = table_entry[block][group];
      if (!is_tile(block)) begin
        entry.expected[3] = 1'b0;
        entry.fork_mask[3] = 1'b0;
      end

      count = 0;
      for (int index = 0; index < 3; index++) begin
        operand[index].flit.data = {4{NEGATIVE_ZERO}};
        operand[index].optional = 0;
        operand[index].cycle = 0;
      end
      for (int port = 0; port < port_count(block); port++) begin
        if (entry.expected[port]) begin
          if (count < 3)
            operand[count] = waiting[4 * block + port][0];
          void'(waiting[4 * block + port].pop_front());
          count++;
        end
      end

      result = operand[0];
      result.flit.data = join_sum(operand[0].flit.data, operand[1].flit.data, operand[2].flit.data);
      result.source = 1000 + 64 * block + group;
      result.optional = operand[0].optional | operand[1].optional | operand[2].optional;
      result.reduced = 1;
      result.cycle = operand[0].cycle;
      for (int index = 1; index < count && index < 3; index++)
        if (operand[index].cycle > result.cycle)
          result.cycle = operand[index].cycle;
      if (verbose)
        $display("%s: block %0d joins group %0d: %s", log_prefix, block, group, flit_text(result.flit));

      mask = '0;
      if (entry.root) begin
        result.flit.vc = 1'b0;
        mask = entry.fork_mask;
      end else begin
        result.flit.vc = 1'b1;
        if (entry.parent < port_count(block))
          mask[entry.parent] = 1'b1;
      end
      mask &= ~end_ports(block);

      if (mask == 0)
        count_error(block, EMPTY_MASK);
      else
        send(block, mask, result);
    endfunction

    function bit busy(int block, int group);
      for (int port = 0; port < port_count(block); port++)
        for (int index = 0; index < waiting[4 * block + port].size(); index++)
          if (waiting[4 * block + port][index].flit.head[5:0] == group)
            return 1;
      return 0;
    endfunction

    function void flush(int block, int group);
      for (int port = 0; port < port_count(block); port++)
        if (waiting[4 * block + port].size() > 0 && waiting[4 * block + port][0].flit.head[5:0] == group)
          void'(waiting[4 * block + port].pop_front());
      fire_joins(block);
      check_mixed(block);
    endfunction

    // configuration flits on the forward channel
    function void configuration_arrive(int block, int port, packet_t packet);
      logic [15:0] head;
      int target;
      bit read;
      head = packet.flit.head;
      target = head[13:10];
      read = head[9];

      if (!is_tile(block)) begin
        // replies and releases of the tiles
        if (port != NOC) begin
          if (head[0]) begin
            packet.flit.head = REPLY_HEAD;
            send(block, 4'b0100, packet);
          end
          return;
        end
        if (target == 8) begin
          apply(block, packet);
        end else if (target == 15) begin
          if (read) begin
            count_error(block, CONFIG_REJECT);
            return;
          end
          apply(block, packet);
          send(block, 4'b0011, packet);
        end else if (target <= 3) begin
          send(block, 4'b0001, packet);
        end else if (target <= 7) begin
          send(block, 4'b0010, packet);
        end else begin
          count_error(block, CONFIG_SOURCE);
        end
        return;
      end

      if (port == outer_direction(block)) begin
        send(block, 4'(1 << noc_direction(block)), packet);
        return;
      end
      if (port != noc_direction(block)) begin
        count_error(block, CONFIG_SOURCE);
        return;
      end
      if (target == block) begin
        apply(block, packet);
      end else if (target == 15) begin
        if (read) begin
          count_error(block, CONFIG_REJECT);
          return;
        end
        apply(block, packet);
        if (block != 0 && block != 7)
          send(block, (block <= 3) ? 4'b0001 : 4'b0010, packet);
      end else if (block <= 3 && target < block) begin
        send(block, 4'b0001, packet);
      end else if (block >= 4 && target > block && target <= 7) begin
        send(block, 4'b0010, packet);
      end else begin
        count_error(block, CONFIG_SOURCE);
      end
    endfunction

    function bit register_read(int block, int address, output logic [31:0] value);
      entry_t entry;
      int group;
      value = '0;
      if (address < REG_FLUSH) begin
        group = address;
        entry = table_entry[block][group];
        if (!is_tile(block)) begin
          entry.fork_mask[3] = 1'b0;
          entry.expected[3] = 1'b0;
        end
        value[3:0] = entry.fork_mask;
        value[7:4] = entry.expected;
        value[9:8] = entry.parent;
        value[10] = entry.root;
        value[16] = busy(block, group);
        return 1;
      end
      if (address >= REG_CREDIT_LIMIT && address < REG_CREDIT_LIMIT + 2 * (is_tile(block) ? 4 : 2)) begin
        value[3:0] = credit_limit[block][(address - REG_CREDIT_LIMIT) / 2][address % 2];
        return 1;
      end
      if (address >= REG_ERROR && address < REG_ERROR + ERRORS) begin
        value[15:0] = error_count[block][address - REG_ERROR];
        return 1;
      end
      if (address == REG_IDENTITY) begin
        value[3:0] = is_tile(block) ? block : 8;
        value[7:4] = LANES;
        value[11:8] = DEPTH;
        return 1;
      end
      return 0;
    endfunction

    function bit register_write(int block, int address, logic [31:0] data);
      entry_t entry;
      int group;
      int limit;
      if (address < REG_FLUSH) begin
        group = address;
        entry = data[10:0];
        if (!is_tile(block)) begin
          entry.fork_mask[3] = 1'b0;
          entry.expected[3] = 1'b0;
          if (entry.parent == 3)
            return 0;
        end
        if ($countones(entry.expected) > 3)
          return 0;
        if (busy(block, group))
          return 0;
        table_entry[block][group] = entry;
        return 1;
      end
      if (address < REG_CREDIT_LIMIT) begin
        flush(block, address - REG_FLUSH);
        return 1;
      end
      if (address < REG_CREDIT_LIMIT + 2 * (is_tile(block) ? 4 : 2)) begin
        limit = data[3:0];
        if (limit < 1 || limit > DEPTH)
          return 0;
        credit_limit[block][(address - REG_CREDIT_LIMIT) / 2][address % 2] = limit;
        return 1;
      end
      if (address >= REG_ERROR && address < REG_ERROR + ERRORS) begin
        error_count[block][address - REG_ERROR] = 0;
        return 1;
      end
      return 0;
    endfunction

    // a configuration flit at its target block
    function void apply(int block, packet_t packet);
      logic [31:0] value;
      packet_t reply;
      logic [3:0] mask;
      int address;
      address = packet.flit.head[8:0];
      if (!packet.flit.head[9]) begin
        if (!register_write(block, address, packet.flit.data[31:0]))
          count_error(block, CONFIG_REJECT);
        else if (verbose)
          $display("%s: block %0d writes %03h = %08h", log_prefix, block, address, packet.flit.data[31:0]);
        return;
      end
      reply = packet;
      reply.flit.vc = 1'b0;
      reply.source = 2000 + block;
      mask = '0;
      mask[noc_direction(block)] = 1'b1;

      // a tile answers a rejected read with a release, which the center drops
      if (!register_read(block, address, value)) begin
        count_error(block, CONFIG_REJECT);
        if (is_tile(block)) begin
          reply.flit.head = LINK_RELEASE_HEAD;
          send(block, mask, reply);
        end
        return;
      end
      reply.flit.head = is_tile(block) ? LINK_REPLY_HEAD : REPLY_HEAD;
      reply.flit.data[31:0] = value;
      reply.flit.data[63:32] = {12'b0, 4'(is_tile(block) ? block : 8), 6'b0, packet.flit.head[9:0]};
      send(block, mask, reply);
    endfunction

  endclass

endpackage
