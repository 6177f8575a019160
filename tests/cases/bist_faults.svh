// The macro models read the same plusargs, so the bench never looks inside dut.

function automatic string bist_unit_name(int unit);
  return unit == 0 ? "top" : $sformatf("slice %0d", unit - 1);
endfunction

// whether a name ends with a path, at a dot
function automatic bit ends_with(string name, string path);
  int offset;
  offset = name.len() - path.len();
  if (path.len() == 0 || offset < 0 || (offset > 0 && name.getc(offset - 1) != "."))
    return 0;
  return name.substr(offset, name.len() - 1) == path;
endfunction

// each macro by its wrapper under dut, with its BIST unit and size
typedef struct {
  string wrapper;
  int unit;
  int words;
  int width;
} bist_macro_t;

function automatic void add_bist_macro(ref bist_macro_t macros[$], input string wrapper, input int unit,
                                     input int words, input int width);
  bist_macro_t macro;
  macro.wrapper = wrapper;
  macro.unit = unit;
  macro.words = words;
  macro.width = width;
  macros.push_back(macro);
endfunction

function automatic void list_bist_macros(ref bist_macro_t macros[$]);
  string slice_wrappers[6] = '{"u_state_lo", "u_state_hi", "u_ring0", "u_ring1", "u_ring2", "u_ring3"};
  macros.delete();
  add_bist_macro(macros, "u_qpn_map", 0, 2048, 39);
  add_bist_macro(macros, "u_cqe_stage_lo", 0, 128, 64);
  add_bist_macro(macros, "u_cqe_stage_hi", 0, 128, 64);
  for (int s = 0; s < 4; s++)
    foreach (slice_wrappers[m])
      add_bist_macro(macros, $sformatf("u_slice%0d.%s", s, slice_wrappers[m]), s + 1, m < 2 ? 64 : 128, 64);
endfunction

// units of each planted fault and the time from which it acts
bit [4:0] planted_units[$];
int planted_from_ns[$];

// A fault given +mem_faultN_late=1 appears in the last elements of the pass
// that runs at its onset, so that pass misses it and every later pass finds
// it. The connections whose ring or state words it touches leave the
// traffic once it has appeared.
bit planted_late[$];
int planted_touched[$][$];

// The path may end the name of a macro or of its wrapper, as in the models. A
// fault that names no macro or does not fit one it names ends the run.
function automatic void read_planted_faults();
  bist_macro_t macros[$];
  string spec;
  string fields[$];
  string name;
  int start;
  int from_ns;
  int default_from_ns;
  bit [4:0] units;
  bit fits;
  int late;
  int touched[$];

  list_bist_macros(macros);
  planted_units.delete();
  planted_from_ns.delete();
  planted_late.delete();
  planted_touched.delete();
  default_from_ns = 0;
  void'($value$plusargs("mem_fault_from_ns=%d", default_from_ns));
  for (int slot = 0; slot < 8; slot++) begin
    if (!$value$plusargs($sformatf("mem_fault%0d=%%s", slot), spec))
      continue;
    fields.delete();
    start = 0;
    for (int i = 0; i <= spec.len(); i++)
      if (i == spec.len() || spec.getc(i) == ":") begin
        fields.push_back(i > start ? spec.substr(start, i - 1) : "");
        start = i + 1;
      end

    units = 0;
    touched.delete();
    foreach (macros[m]) begin
      name = {"ack_engine_tb.dut.", macros[m].wrapper};
      if (!ends_with({name, ".u_macro"}, fields[0]) && !ends_with(name, fields[0]))
        continue;
      if (fields[1] == "stuck" && fields.size() == 5)
        fits = fields[2].atoi() < macros[m].words && fields[3].atoi() < macros[m].width
               && (fields[4] == "0" || fields[4] == "1");
      else if (fields[1] == "couple" && fields.size() == 7)
        fits = fields[2].atoi() < macros[m].words && fields[3].atoi() < macros[m].words
               && fields[2].atoi() != fields[3].atoi() && fields[4].atoi() < macros[m].width
               && (fields[5] == "write" || fields[5] == "rise" || fields[5] == "fall")
               && (fields[6] == "0" || fields[6] == "1" || fields[6] == "flip");
      else
        fits = 0;
      if (!fits)
        fail($sformatf("mem_fault%0d=%s is not a fault of %s, %0dx%0d", slot, spec, macros[m].wrapper,
                       macros[m].words, macros[m].width));
      units[macros[m].unit] = 1;

      // ring words are {connection, slot[2]}, state words one a connection
      if (macros[m].unit > 0)
        for (int f = 2; f <= (fields[1] == "couple" ? 3 : 2); f++)
          touched.push_back(handle_at(macros[m].unit - 1,
                                      macros[m].words == 128 ? fields[f].atoi() / 2 : fields[f].atoi()));
    end
    if (units == 0)
      fail($sformatf("mem_fault%0d=%s names no macro of the engine", slot, spec));

    from_ns = default_from_ns;
    void'($value$plusargs($sformatf("mem_fault%0d_from_ns=%%d", slot), from_ns));
    late = 0;
    void'($value$plusargs($sformatf("mem_fault%0d_late=%%d", slot), late));
    if (late != 0 && (from_ns == 0 || units[0]))
      fail($sformatf("mem_fault%0d=%s is late, so it needs an onset and a slice macro", slot, spec));
    planted_units.push_back(units);
    planted_from_ns.push_back(from_ns);
    planted_late.push_back(late != 0);
    planted_touched.push_back(touched);
  end
endfunction

function automatic bit faults_from_start();
  foreach (planted_from_ns[i])
    if (planted_from_ns[i] == 0)
      return 1;
  return 0;
endfunction

// Units started together; afterwards every unit, started or not, must have
// failed exactly when one of its macros carries a fault.
task automatic bist_planted_faults(bit [4:0] units, bit [4:0] started);
  bit [31:0] status;
  bit [4:0] failed_units;
  string failed_names;

  reg_write(REG_BIST_CMD, 32'(started));
  for (int s = 0; s < 4; s++)
    if (started[s + 1]) begin
      model.slice_clear(s);
      for (int c = 0; c < 64; c++)
        init_settled[handle_at(s, c)] = 0;
    end
  wait_bist(5'b11111, 400, status);

  failed_units = status[12:8];
  failed_names = "";
  for (int u = 0; u < 5; u++)
    if (failed_units[u])
      failed_names = {failed_names, failed_names == "" ? "" : ", ", bist_unit_name(u)};
  note($sformatf("planted faults: BIST_STATUS %08h, failed units %05b (%s), faults in units %05b",
                 status, failed_units, failed_names == "" ? "none" : failed_names, units));
  for (int u = 0; u < 5; u++) begin
    if (units[u] && !failed_units[u])
      fail($sformatf("%s BIST passed with a planted fault in one of its macros: BIST_STATUS %08h",
                     bist_unit_name(u), status));
    if (!units[u] && failed_units[u])
      fail($sformatf("%s BIST failed with no fault in its macros: BIST_STATUS %08h", bist_unit_name(u), status));
  end
  wait_engine_ready();
endtask

// a pass of every unit when the first faults appear, then of the units that
// gain faults at each later time
task automatic bist_fault_phases();
  int times[$];
  bit [4:0] units;
  bit [4:0] gained;

  foreach (planted_from_ns[i])
    if (!planted_late[i])
      times.push_back(planted_from_ns[i]);
  times = times.unique();
  times.sort();
  foreach (times[k]) begin
    if (times[k] > 0 && $realtime > times[k])
      fail($sformatf("faults act from %0d ns, before the BIST passes ahead of them ended", times[k]));
    watchdog_limit = cycle + longint'((times[k] - $realtime) / period_ns) + 40000;
    while ($realtime < times[k])
      @(posedge clk_core);
    units = 0;
    gained = 0;
    foreach (planted_units[i]) begin
      if (planted_from_ns[i] <= times[k])
        units |= planted_units[i];
      if (planted_from_ns[i] == times[k])
        gained |= planted_units[i];
    end
    bist_planted_faults(units, k == 0 ? 5'b11111 : gained);
  end
endtask

// Waits for a pass of units that has just started, as wait_bist does, and
// reads the status again at the onset of each late fault of those units,
// which must find the pass still running.
task automatic wait_bist_late(bit [4:0] units, output bit [31:0] status);
  int reads;
  int next;
  reads = 0;
  forever begin
    next = -1;
    foreach (planted_late[i])
      if (planted_late[i] && (planted_units[i] & units) != 0 && planted_from_ns[i] > $realtime
          && (next < 0 || planted_from_ns[i] < planted_from_ns[next]))
        next = i;
    if (next >= 0 && planted_from_ns[next] < $realtime + 100 * HCLK_PERIOD) begin
      while ($realtime < planted_from_ns[next])
        @(posedge hclk);
      reg_read(REG_BIST_STATUS, status);
      if ((status[4:0] & planted_units[next]) != 0)
        fail($sformatf("mem_fault%0d is late, but the pass of units %05b had ended by its onset at %0d ns",
                       next, planted_units[next], planted_from_ns[next]));
      note($sformatf("mem_fault%0d appears at %0d ns, with the pass of units %05b still running",
                     next, planted_from_ns[next], units));
      continue;
    end
    reg_read(REG_BIST_STATUS, status);
    if ((status[4:0] & units) == units)
      break;
    reads++;
    if (reads > 400)
      fail($sformatf("BIST of units %05b never finished", units));
    repeat (100) @(posedge hclk);
  end

  // a late fault still to come finds no pass running
  foreach (planted_late[i])
    if (planted_late[i] && (planted_units[i] & units) != 0 && planted_from_ns[i] > $realtime)
      fail($sformatf("mem_fault%0d is late, but no pass of units %05b runs at its onset at %0d ns",
                     i, planted_units[i], planted_from_ns[i]));
endtask

// after that pass ended clean, the late faults' connections leave the traffic
function automatic void bist_late_retire(bit [4:0] units);
  foreach (planted_late[i]) begin
    if (!planted_late[i] || (planted_units[i] & units) == 0 || planted_from_ns[i] > $realtime)
      continue;
    note($sformatf("mem_fault%0d missed by the pass it appeared in, as its onset intends", i));
    foreach (planted_touched[i][k])
      for (int a = active_list.size() - 1; a >= 0; a--)
        if (active_list[a] == planted_touched[i][k])
          active_list.delete(a);
  end
endfunction
