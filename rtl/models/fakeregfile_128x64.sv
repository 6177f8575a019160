module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 128;
  localparam int BITS = 64;
  localparam int FAULT_SLOTS = 8;

  logic [63:0] memory [128];
  logic [63:0] written;

  // planted faults, taken from the plusargs that name this instance
  bit faults_on;
  int fault_count;
  bit fault_on [FAULT_SLOTS];
  int fault_from [FAULT_SLOTS];
  bit fault_coupled [FAULT_SLOTS];
  int fault_address [FAULT_SLOTS];
  int fault_victim [FAULT_SLOTS];
  int fault_bit [FAULT_SLOTS];
  int fault_trigger [FAULT_SLOTS];
  int fault_value [FAULT_SLOTS];

  // same-edge collisions, taken from +mem_collision=PATH
  string instance_name;
  bit collision_on;
  int collision_count;

  // stuck bits act on every read
  function automatic logic [63:0] read_word(int address);
    logic [63:0] word;
    word = memory[address];
    for (int f = 0; f < fault_count; f++)
      if (fault_on[f] && !fault_coupled[f] && address == fault_address[f])
        word[fault_bit[f]] = fault_value[f][0];
    return word;
  endfunction

  // trigger 0 is any write, 1 a rise and 2 a fall of the same bit of the aggressor
  function automatic bit coupling_fires(int f, int address, logic [63:0] old_word, logic [63:0] new_word);
    int b;
    b = fault_bit[f];
    if (!fault_on[f] || !fault_coupled[f] || address != fault_address[f])
      return 0;
    case (fault_trigger[f])
      0: return 1;
      1: return !old_word[b] && new_word[b];
      default: return old_word[b] && !new_word[b];
    endcase
  endfunction

  // value 2 flips the victim bit
  function automatic logic coupled_bit(int f);
    logic old;
    old = memory[fault_victim[f]][fault_bit[f]];
    return fault_value[f] == 2 ? !old : fault_value[f][0];
  endfunction

  // read port, old word on a same-edge write
  // With collisions on, a read of the address that the write port takes at
  // the same edge returns the complement of the old word, as a macro might
  // when its two clock pins arrive apart.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= faults_on ? read_word(int'(raddr_in)) : memory[raddr_in];
      if (collision_on && wclk && wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~(faults_on ? read_word(int'(raddr_in)) : memory[raddr_in]);
        collision_count <= collision_count + 1;
      end
    end
  end

  // masked write port
  assign written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written;
      if (faults_on) begin
        for (int f = 0; f < fault_count; f++)
          if (coupling_fires(f, int'(waddr_in), memory[waddr_in], written))
            memory[fault_victim[f]][fault_bit[f]] <= coupled_bit(f);
      end
    end
  end

  // whether a name ends with a path, at a dot
  // A flattened netlist prefixes u_ to a block's cell names, so every u_
  // that starts a name component is left out on both sides.
  function automatic string bare_name(string name);
    string bare;
    int start;
    bare = "";
    start = 1;
    for (int i = 0; i < name.len(); i++) begin
      if (start && i + 1 < name.len() && name.getc(i) == "u" && name.getc(i + 1) == "_") begin
        i++;
        continue;
      end
      start = name.getc(i) == ".";
      bare = {bare, name.substr(i, i)};
    end
    return bare;
  endfunction

  function automatic bit ends_with(string full_name, string full_path);
    int offset;
    string name;
    string path;
    name = bare_name(full_name);
    path = bare_name(full_path);
    offset = name.len() - path.len();
    if (path.len() == 0 || offset < 0 || (offset > 0 && name.getc(offset - 1) != "."))
      return 0;
    return name.substr(offset, name.len() - 1) == path;
  endfunction

  // +mem_faultN=PATH:stuck:ADDRESS:BIT:VALUE
  // +mem_faultN=PATH:couple:AGGRESSOR:VICTIM:BIT:write|rise|fall:0|1|flip
  // PATH is the end of the instance name or of its parent's, read without
  // escapes, so a wrapper's name will do. A fault acts from +mem_faultN_from_ns
  // on, else from +mem_fault_from_ns, else from the start.
  initial begin : plant
    string own;
    string parent;
    string name;
    string spec;
    string fields[$];
    int start;
    int from_ns;
    int next;
    int elapsed;
    bit bad;

    faults_on = 0;
    fault_count = 0;
    for (int f = 0; f < FAULT_SLOTS; f++)
      fault_on[f] = 0;

    // instance name: this block's name up to its last dot
    name = $sformatf("%m");
    own = "";
    start = 0;
    for (int i = 0; i < name.len(); i++)
      if (name.getc(i) == ".")
        start = i;
    for (int i = 0; i < start; i++)
      if (name.getc(i) != "\\" && name.getc(i) != " ")
        own = {own, name.substr(i, i)};
    parent = "";
    for (int i = 0; i < own.len(); i++)
      if (own.getc(i) == ".")
        parent = own.substr(0, i - 1);
    instance_name = own;

    // +mem_collision=PATH, matched as a fault's path
    collision_on = 0;
    if ($value$plusargs("mem_collision=%s", spec))
      collision_on = ends_with(own, spec) || ends_with(parent, spec);
    if (collision_on)
      $display("same-edge collisions corrupt reads in %s", own);

    from_ns = 0;
    void'($value$plusargs("mem_fault_from_ns=%d", from_ns));

    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (!$value$plusargs($sformatf("mem_fault%0d=%%s", slot), spec))
        continue;
      fields.delete();
      start = 0;
      for (int i = 0; i <= spec.len(); i++)
        if (i == spec.len() || spec.getc(i) == ":") begin
          fields.push_back(i > start ? spec.substr(start, i - 1) : "");
          start = i + 1;
        end
      if (!ends_with(own, fields[0]) && !ends_with(parent, fields[0]))
        continue;

      fault_from[fault_count] = from_ns;
      void'($value$plusargs($sformatf("mem_fault%0d_from_ns=%%d", slot), fault_from[fault_count]));
      bad = fault_from[fault_count] < 0;
      fault_coupled[fault_count] = fields[1] == "couple";
      if (fields[1] == "stuck" && fields.size() == 5) begin
        fault_address[fault_count] = fields[2].atoi();
        fault_bit[fault_count] = fields[3].atoi();
        fault_value[fault_count] = fields[4].atoi();
        bad |= fields[4] != "0" && fields[4] != "1";
      end else if (fault_coupled[fault_count] && fields.size() == 7) begin
        fault_address[fault_count] = fields[2].atoi();
        fault_victim[fault_count] = fields[3].atoi();
        fault_bit[fault_count] = fields[4].atoi();
        case (fields[5])
          "write": fault_trigger[fault_count] = 0;
          "rise": fault_trigger[fault_count] = 1;
          "fall": fault_trigger[fault_count] = 2;
          default: bad = 1;
        endcase
        case (fields[6])
          "0": fault_value[fault_count] = 0;
          "1": fault_value[fault_count] = 1;
          "flip": fault_value[fault_count] = 2;
          default: bad = 1;
        endcase
        bad |= fault_victim[fault_count] < 0 || fault_victim[fault_count] >= WORDS
               || fault_victim[fault_count] == fault_address[fault_count];
      end else begin
        bad = 1;
      end
      bad |= fault_address[fault_count] < 0 || fault_address[fault_count] >= WORDS
             || fault_bit[fault_count] < 0 || fault_bit[fault_count] >= BITS;
      if (bad) begin
        $error("%s: mem_fault%0d=%s is not a fault of a %0dx%0d memory", own, slot, spec, WORDS, BITS);
        continue;
      end
      $display("memory fault in %s from %0d ns: %s", own, fault_from[fault_count], spec);
      fault_count++;
    end

    // earliest faults first
    elapsed = 0;
    forever begin
      next = -1;
      for (int f = 0; f < fault_count; f++)
        if (!fault_on[f] && (next < 0 || fault_from[f] < next))
          next = fault_from[f];
      if (next < 0)
        break;
      #((next - elapsed) * 1ns);
      elapsed = next;
      for (int f = 0; f < fault_count; f++)
        if (fault_from[f] == next)
          fault_on[f] = 1;
      faults_on = 1;
    end
  end

  final begin
    if (collision_on)
      $display("memory collisions in %s: %0d", instance_name, collision_count);
  end

endmodule
