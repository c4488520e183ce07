#!/usr/bin/env python3
# Lock-step bench writer
# usage: lockstep.py UNIT NETLIST_JSON OUT_SV
import json
import sys

# Clock half periods in ns. Inputs change half a nanosecond after the
# integer times that carry the clock edges, and outputs are compared a
# quarter of a nanosecond later.
CLOCKS = {"core_clk": 5, "tx_clk": 3}

# Stimulus per unit. A rate is the chance per nanosecond that an input takes
# a new value, and ones is the chance that a new one-bit value is 1. Resets
# are held for the first 40 ns and then pulsed at their rate. Control levels
# that must stay up for a frame get low rates.
UNITS = {
    "output_unit": {
        "duration": 300000,
        "resets": {"core_reset": 0.00002, "tx_reset": 0.00005},
        "inputs": {
            "page_start": (0.05, 0.5),
            "page_error": (0.002, 0.05),
            "page_start_threshold": (0.05, None),
            "page_start_status": (0.02, None),
            "command_valid": (0.3, 0.7),
            "command_last": (0.3, 0.05),
            "literal_read_ready": (0.3, None),
            "literal_read_parity_error": (0.05, 0.01),
            "completion_taken": (0.2, 0.3),
            "completion_repost": (0.001, 0.05),
            "output_slot_free": (0.05, None),
        },
        "small": {"page_start_status": 0.9, "page_start_threshold": 0.2, "output_slot_free": 0.7},
        # the buffer writes its own parity, so only a flipped bit raises the flag
        "quiet": ["output_read_parity_error"],
    },
    "link_tx": {
        "duration": 400000,
        "resets": {"tx_reset": 0.00001},
        "inputs": {
            "rx_trained": (0.0002, 0.9),
            "host_trained": (0.0002, 0.9),
            "host_xon": (0.002, 0.9),
            "queue_valid": (0.02, 0.8),
            "queue_length": (0.01, None),
            "queue_engine": (0.01, None),
            "queue_slot": (0.01, None),
            "snapshot_acknowledge": (0.02, 0.5),
            "snapshot_occupied": (0.001, None),
            "queue_status": (0.01, None),
            "output_read_parity_error": (0.002, None),
        },
        "small": {"output_read_parity_error": 0.95, "queue_length": 0.1, "queue_status": 0.8},
        # The snapshot holds its occupancy word from the acknowledge until
        # the request drops (specification, table resync_snapshot), so the
        # bench changes it only while both are low.
        "guards": {"snapshot_occupied": "!rtl_snapshot_request && !snapshot_acknowledge"},
    },
    "completion_queue": {
        "duration": 1200000,
        # A core reset request resets both sides of the queue, and a transmit
        # reset request only the crossing, as the reset supervisor does. Each
        # reset is released up to 15 ns after its request ends, standing in
        # for the synchronizers of the two clocks.
        "resets": ["core_reset", "core_crossing_reset", "tx_crossing_reset", "tx_core_reset"],
        "reset_requests": {
            "core_request": (0.00001, ["core_reset", "core_crossing_reset", "tx_crossing_reset", "tx_core_reset"]),
            "transmit_request": (0.00005, ["core_crossing_reset", "tx_crossing_reset"]),
        },
        "inputs": {},
        # The output units' and the transmitter's ports follow their rules,
        # so posts, words and done pulses come from driver blocks, and
        # checkers watch them.
        "drivers": ["completion_driver", "entry_done_driver"],
        # Posts come in busy and quiet spells, so that the queue also drains
        # to empty. Each core_clk cycle may change the spell.
        "post_rates": [0.3, 0.01],
        "post_spell_change": 0.0005,
        # A completion frame is at least its START word, four header words
        # and its end word. The frame pace changes with a chance per tx_clk
        # cycle between short frames, which drain the queue, mixed ones, and
        # long ones up to a full-size frame and its gap, which fill it. The
        # shares are percentages of the pace changes.
        "frame_minimum": 6,
        "frame_spread": [4, 40, 900],
        "pace_change": 0.0005,
        "pace_shares": [50, 35, 15],
        # The transmitter reads the entry fields only while the valid flag
        # is high, so they are compared only then.
        "qualified": {"tx_entry_valid": ["tx_entry_engine", "tx_entry_slot", "tx_entry_page_id",
                                         "tx_entry_status", "tx_entry_length", "tx_entry_crc"]},
    },
    "snapshot_slice": {
        "duration": 100000,
        "resets": {"core_reset": 0.0001},
        "inputs": {
            "capture_early": (0.1, 0.2),
            "tx_engine_select": (0.2, 0.5),
        },
    },
    "resync_snapshot": {
        "duration": 100000,
        "resets": {"core_reset": 0.0001, "tx_reset": 0.0001},
        "inputs": {
            "tx_request": (0.005, 0.5),
            "input_occupied": (0.01, None),
            "output_occupied": (0.01, None),
        },
    },
}


# Completion ports of the eight output units, driven by their rules: a
# one-cycle post for a slot the unit holds free, the word and slot held until
# the next post, no post before the last one's taken pulse, and a slot busy
# from its post until its free pulse. A core reset clears every engine's state.
# The pulses are landed from the samples taken before each core_clk edge, as
# the output unit's registers land them. +break=held, +break=early and
# +break=words break one rule on purpose, for the checker's self-test. The
# checker, tb/netlist/completion_port_check.sv, watches the same ports.
def completion_driver(config, widths, emit_declaration, emit_drive, emit_report):
    streams = widths["completion_post"]
    length_bits = widths["completion_length"] // streams
    emit_declaration(f"  logic [{streams - 1}:0] post_outstanding = '0;")
    emit_declaration(f"  logic [{2 * streams - 1}:0] slot_busy = '0;")
    emit_declaration("  logic core_clk_seen = 1'b0;")
    emit_declaration("  logic post_quiet = 1'b0;")
    emit_declaration(f"  real post_rate = {config['post_rates'][0]};")
    emit_declaration("  int quiet_cycles = 0;")
    emit_declaration("  int posts = 0;")
    emit_declaration("  int core_cycles = 0;")
    emit_declaration("  int every_slot_busy = 0;")
    emit_declaration("  int rule_violations;")
    emit_declaration("")

    # check the stimulus against the same rules, written apart from the driver
    emit_declaration(f"  completion_port_check #(.STREAMS({streams}), .LENGTH_BITS({length_bits})) check (")
    names = ["core_clk", "core_reset", "completion_post", "completion_slot", "completion_page_id",
             "completion_status", "completion_length", "completion_crc"]
    connections = [f".{name}({name})" for name in names]
    connections += [".completion_taken(rtl_completion_taken)", ".output_slot_free(rtl_output_slot_free)",
                    ".violations(rule_violations)"]
    emit_declaration("    " + ",\n    ".join(connections))
    emit_declaration("  );")

    emit_drive("    // land the pulses and post at each core_clk edge")
    emit_drive("    if (core_reset) begin")
    emit_drive("      completion_post  = '0;")
    emit_drive("      post_outstanding = '0;")
    emit_drive("      slot_busy        = '0;")
    emit_drive("    end else if (core_clk && !core_clk_seen) begin")
    emit_drive("      core_cycles++;")
    emit_drive(f"      if (chance({config['post_spell_change']})) post_quiet = $urandom % 2;")
    emit_drive(f"      post_rate = post_quiet ? {config['post_rates'][1]} : {config['post_rates'][0]};")
    emit_drive("      if (post_quiet) quiet_cycles++;")
    emit_drive("      completion_post  = '0;")
    emit_drive("      post_outstanding = post_outstanding & ~last_completion_taken;")
    emit_drive("      slot_busy        = slot_busy & ~last_output_slot_free;")
    emit_drive("      if (&slot_busy) every_slot_busy++;")
    emit_drive(f"      for (int engine = 0; engine < {streams}; engine++) begin")
    emit_drive("        logic [1:0] free_slots;")
    emit_drive("        logic       slot;")
    emit_drive("        free_slots = break_rule == \"held\" ? 2'b11 : ~slot_busy[2*engine +: 2];")
    emit_drive("        if (break_rule == \"words\" && chance(0.001))")
    emit_drive("          completion_crc[32*engine +: 32] = $urandom;")
    emit_drive("        if (post_outstanding[engine] && break_rule != \"early\") continue;")
    emit_drive("        if (free_slots == 2'b00 || !chance(post_rate)) continue;")
    emit_drive("        slot = free_slots == 2'b11 ? 1'($urandom % 2) : free_slots[1];")
    emit_drive("        completion_post[engine]       = 1'b1;")
    emit_drive("        completion_slot[engine]       = slot;")
    emit_drive("        completion_page_id[32*engine +: 32] = $urandom;")
    emit_drive("        completion_status[8*engine +: 8]    = chance(0.8) ? 8'($urandom % 8) : 8'($urandom);")
    emit_drive(f"        completion_length[{length_bits}*engine +: {length_bits}] = "
               f"chance(0.1) ? {length_bits}'($urandom % 8) : {length_bits}'($urandom);")
    emit_drive("        completion_crc[32*engine +: 32]     = $urandom;")
    emit_drive("        post_outstanding[engine]      = 1'b1;")
    emit_drive("        slot_busy[2*engine + slot]    = 1'b1;")
    emit_drive("        posts++;")
    emit_drive("      end")
    emit_drive("    end")
    emit_drive("    core_clk_seen = core_clk;")

    emit_report("    $display(\"lockstep completion_queue: %0d posts in %0d core_clk cycles, every slot busy in %0d\",")
    emit_report("             posts, core_cycles, every_slot_busy);")
    emit_report("    $display(\"lockstep completion_queue: %0d core_clk cycles in quiet spells of posts\", quiet_cycles);")
    emit_report("    if (rule_violations != 0) begin")
    emit_report("      $display(\"lockstep completion_queue: FAIL: %0d port rule violations in the stimulus\", rule_violations);")
    emit_report("      differences += rule_violations;")
    emit_report("    end")
    return ["completion_post", "completion_slot", "completion_page_id", "completion_status",
            "completion_length", "completion_crc"]


# The transmitter's done pulse for the queue's head entry, by its rule: one
# cycle, only while tx_entry_valid is high, and only once the entry has been
# at the head for a frame's length, drawn at or above the shortest frame. A
# transmit reset also resets the transmitter, so it ends the frame without a
# pulse. +break=empty pulses with the valid flag low, +break=doubled holds a
# pulse for two cycles, +break=soon ends frames too early and +break=reset
# pulses during a transmit reset, for the checker's self-test. The checker,
# tb/netlist/entry_done_check.sv, watches the same ports.
def entry_done_driver(config, widths, emit_declaration, emit_drive, emit_report):
    minimum = config["frame_minimum"]
    spread = config["frame_spread"]
    shares = config["pace_shares"]
    emit_declaration("  logic tx_clk_seen = 1'b0;")
    emit_declaration("  int head_cycles = 0;")
    emit_declaration("  int frame_cycles = 0;")
    emit_declaration("  int frame_pace = 0;")
    emit_declaration("  int pace_draw;")
    emit_declaration("  int done_pulses = 0;")
    emit_declaration("  int tx_cycles = 0;")
    emit_declaration("  int empty_cycles = 0;")
    emit_declaration("  int drained = 0;")
    emit_declaration("  int pace_cycles [3] = '{0, 0, 0};")
    emit_declaration("  int shortest_frame = 1000000;")
    emit_declaration("  int longest_frame = 0;")
    emit_declaration("  int done_rule_violations;")
    emit_declaration("")
    emit_declaration("  entry_done_check check_done (")
    emit_declaration("    .tx_clk(tx_clk),\n    .tx_crossing_reset(tx_crossing_reset),\n"
                     "    .tx_entry_valid(rtl_tx_entry_valid),\n    .tx_entry_done(tx_entry_done),\n"
                     "    .violations(done_rule_violations)")
    emit_declaration("  );")

    emit_drive("    // end the head entry's frame at each tx_clk edge")
    emit_drive("    if (tx_crossing_reset) begin")
    emit_drive("      tx_entry_done = break_rule == \"reset\" && chance(0.1);")
    emit_drive("      head_cycles   = 0;")
    emit_drive("    end else if (tx_clk && !tx_clk_seen) begin")
    emit_drive("      tx_cycles++;")
    emit_drive(f"      if (chance({config['pace_change']})) begin")
    emit_drive("        pace_draw  = $urandom % 100;")
    emit_drive(f"        frame_pace = pace_draw < {shares[0]} ? 0 : pace_draw < {shares[0] + shares[1]} ? 1 : 2;")
    emit_drive("      end")
    emit_drive("      pace_cycles[frame_pace]++;")
    emit_drive("      if (tx_entry_done && !rtl_tx_entry_valid) drained++;")
    emit_drive("      if (!(break_rule == \"doubled\" && tx_entry_done && chance(0.05))) tx_entry_done = 1'b0;")
    emit_drive("      if (!rtl_tx_entry_valid) begin")
    emit_drive("        empty_cycles++;")
    emit_drive("        head_cycles = 0;")
    emit_drive("        if (break_rule == \"empty\" && chance(0.01)) tx_entry_done = 1'b1;")
    emit_drive("      end else begin")
    emit_drive("        head_cycles++;")
    emit_drive("        if (head_cycles == 1) begin")
    emit_drive(f"          frame_cycles = {minimum} + $urandom % (frame_pace == 0 ? {spread[0]} : "
               f"frame_pace == 1 ? {spread[1]} : {spread[2]});")
    emit_drive(f"          if (break_rule == \"soon\" && chance(0.1)) frame_cycles = 1 + $urandom % {minimum - 1};")
    emit_drive("        end")
    emit_drive("        if (head_cycles >= frame_cycles) begin")
    emit_drive("          tx_entry_done = 1'b1;")
    emit_drive("          done_pulses++;")
    emit_drive("          if (head_cycles < shortest_frame) shortest_frame = head_cycles;")
    emit_drive("          if (head_cycles > longest_frame) longest_frame = head_cycles;")
    emit_drive("          head_cycles = 0;")
    emit_drive("        end")
    emit_drive("      end")
    emit_drive("    end")
    emit_drive("    tx_clk_seen = tx_clk;")

    emit_report("    $display(\"lockstep completion_queue: %0d done pulses in %0d tx_clk cycles out of reset, frames of %0d to %0d cycles\",")
    emit_report("             done_pulses, tx_cycles, shortest_frame, longest_frame);")
    emit_report("    $display(\"lockstep completion_queue: tx_clk cycles at short, mixed and long frame pace %0d, %0d, %0d\",")
    emit_report("             pace_cycles[0], pace_cycles[1], pace_cycles[2]);")
    emit_report("    $display(\"lockstep completion_queue: queue emptied by a done pulse %0d times\", drained);")
    emit_report("    $display(\"lockstep completion_queue: tx_entry_valid low in %0d tx_clk cycles out of reset\",")
    emit_report("             empty_cycles);")
    emit_report("    if (done_rule_violations != 0) begin")
    emit_report("      $display(\"lockstep completion_queue: FAIL: %0d entry port rule violations in the stimulus\",")
    emit_report("               done_rule_violations);")
    emit_report("      differences += done_rule_violations;")
    emit_report("    end")
    return ["tx_entry_done"]


DRIVERS = {"completion_driver": completion_driver, "entry_done_driver": entry_done_driver}


def main():
    unit, netlist_json, out_path = sys.argv[1:4]
    config = UNITS[unit]
    netlist = json.load(open(netlist_json))
    module = netlist["modules"].get(f"{unit}_netlist")
    if module is None:
        sys.exit(f"lockstep: FAIL: no module {unit}_netlist in {netlist_json}")
    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]

    clocks = [name for name, direction, _ in ports if name in CLOCKS and direction == "input"]
    resets = config["resets"]
    inputs = [(name, width) for name, direction, width in ports
              if direction == "input" and name not in clocks and name not in resets]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    qualified = config.get("qualified", {})
    qualifier = {field: valid for valid, fields in qualified.items() for field in fields}
    requested = [name for _, members in config.get("reset_requests", {}).values() for name in members]
    missing = [name for name in list(resets) + list(config["inputs"]) + list(config.get("guards", {}))
               + requested + list(qualified) + list(qualifier)
               if name not in {port[0] for port in ports}]
    if any(width > 1024 for _, width in inputs):
        sys.exit(f"lockstep: FAIL: {unit} has an input wider than the 1,024 bits drawn")
    if missing or not clocks or not outputs:
        sys.exit(f"lockstep: FAIL: {unit} ports do not match the stimulus table ({missing})")

    def rate(name):
        return config["inputs"].get(name, (1.0, 0.5))

    # Let a unit's driver block take over some inputs
    widths = {name: width for name, _, width in ports}
    declarations, driver_lines, report_lines = [], [], []
    driven = []
    for driver in config.get("drivers", []):
        driven += DRIVERS[driver](config, widths, declarations.append, driver_lines.append,
                                  report_lines.append)
    if driven:
        declarations.append("  string break_rule = \"\";")
    generic = [(name, width) for name, width in inputs if name not in driven]

    lines = []
    emit = lines.append
    emit(f"// Lock-step bench of {unit}, written by tb/netlist/lockstep.py")
    emit("`timescale 1ns / 10ps")
    emit(f"module lockstep_{unit};")
    emit("")
    for clock in clocks:
        emit(f"  logic {clock} = 1'b0;")
        emit(f"  always #{CLOCKS[clock]} {clock} = ~{clock};")
    for name in resets:
        emit(f"  logic {name} = 1'b1;")
        emit(f"  int {name}_hold = 40;")
    for name, width in inputs:
        emit(f"  logic [{width - 1}:0] {name} = '0;")
    for name, width in outputs:
        emit(f"  logic [{width - 1}:0] rtl_{name};")
        emit(f"  logic [{width - 1}:0] netlist_{name};")
        emit(f"  logic [{width - 1}:0] last_{name} = '0;")
        emit(f"  int changes_{name} = 0;")
        emit(f"  int differences_{name} = 0;")
    requests = config.get("reset_requests", {})
    for request in requests:
        emit(f"  int {request}s = 0;")
    for line in declarations:
        emit(line)
    emit("")

    for kind, prefix in ((unit, "rtl"), (f"{unit}_netlist", "netlist")):
        connections = [f".{name}({name})" for name, _, _ in ports if name in clocks or name in resets]
        connections += [f".{name}({name})" for name, _ in inputs]
        connections += [f".{name}({prefix}_{name})" for name, _ in outputs]
        emit(f"  {kind} {prefix} (")
        emit("    " + ",\n    ".join(connections))
        emit("  );")
        emit("")

    emit("  // draw a value of any width")
    emit("  function automatic logic [1023:0] draw();")
    emit("    for (int part = 0; part < 32; part++) draw[32*part +: 32] = $urandom;")
    emit("  endfunction")
    emit("")
    emit("  function automatic bit chance(input real probability);")
    emit("    return $urandom % 1000000 < int'(probability * 1000000.0);")
    emit("  endfunction")
    emit("")
    emit("  int unsigned seed = 1;")
    emit(f"  int duration = {config['duration']};")
    emit("  int differences = 0;")
    emit("  int compared_always = 0;")
    emit("  int compared_qualified = 0;")
    if qualified:
        emit("  int differences_unread = 0;")
    emit("")
    emit("  // change the inputs")
    emit("  task automatic drive();")
    if requests:
        emit("    int length;")
        for name in resets:
            emit(f"    if ({name}_hold > 0) {name}_hold--;")
        for request, (probability, members) in requests.items():
            emit(f"    if (chance({probability})) begin")
            emit("      length = 2 + $urandom % 30;")
            emit(f"      {request}s++;")
            for name in members:
                emit(f"      {name}_hold = {name}_hold > length ? {name}_hold : length + $urandom % 16;")
            emit("    end")
        for name in resets:
            emit(f"    {name} = {name}_hold > 0;")
    else:
        for name, probability in resets.items():
            emit(f"    if ({name}_hold > 0) {name}_hold--;")
            emit(f"    else if (chance({probability})) {name}_hold = 2 + $urandom % 30;")
            emit(f"    {name} = {name}_hold > 0;")
    small = config.get("small", {})
    guards = config.get("guards", {})
    for name, width in generic:
        change, ones = rate(name)
        guard = f"({guards[name]}) && " if name in guards else ""
        emit(f"    if ({guard}chance({change})) begin")
        if width == 1 and ones is not None:
            emit(f"      {name} = chance({ones});")
        elif name in small:
            # mostly small values, so thresholds, statuses and lengths hit their edges
            emit(f"      {name} = chance({small[name]}) ? {width}'($urandom % 8) : {width}'(draw());")
        else:
            emit(f"      {name} = {width}'(draw());")
        emit("    end")
    for line in driver_lines:
        emit(line)
    emit("  endtask")
    emit("")
    emit("  // compare the outputs")
    emit("  task automatic compare();")
    for name, width in outputs:
        condition = f"rtl_{name} !== netlist_{name}"
        if name in qualifier:
            emit(f"    if (rtl_{qualifier[name]} === 1'b1) compared_qualified++;")
            emit(f"    else if ({condition}) differences_unread++;")
            condition = f"rtl_{qualifier[name]} === 1'b1 && {condition}"
        else:
            emit("    compared_always++;")
        emit(f"    if ({condition}) begin")
        emit("      differences++;")
        emit(f"      differences_{name}++;")
        emit("      if (differences <= 10)")
        emit(f"        $display(\"t=%0t FAIL: {unit} {name}: RTL %h, netlist %h\", $time, "
             f"rtl_{name}, netlist_{name});")
        emit("    end")
        emit(f"    if (rtl_{name} !== last_{name}) changes_{name}++;")
        emit(f"    last_{name} = rtl_{name};")
    emit("  endtask")
    emit("")
    emit("  // An output that never moved shows stimulus that missed the unit.")
    emit("  task automatic report();")
    emit("    int idle = 0;")
    quiet = config.get("quiet", [])
    for name, _ in outputs:
        emit(f"    if (differences_{name} != 0)")
        emit(f"      $display(\"lockstep {unit}: FAIL: {name} differs in %0d samples\", differences_{name});")
        if name in quiet:
            emit(f"    if (changes_{name} == 0) $display(\"lockstep {unit}: {name} is not driven by this stimulus\");")
            continue
        emit(f"    if (changes_{name} == 0) begin")
        emit(f"      $display(\"lockstep {unit}: FAIL: {name} never changed\");")
        emit("      idle++;")
        emit("    end")
    summary = ", ".join(f"{name} %0d" for name, _ in outputs)
    arguments = ", ".join(f"changes_{name}" for name, _ in outputs)
    emit(f"    $display(\"lockstep {unit}: changes {summary}\", {arguments});")
    emit("    if (idle != 0) differences += 1;")
    if qualified:
        always = len(outputs) - len(qualifier)
        for valid, fields in qualified.items():
            emit(f"    $display(\"lockstep {unit}: %0d samples of {always} outputs in every cycle, "
                 f"%0d samples of {len(fields)} fields while {valid} is high\", compared_always, compared_qualified);")
            emit(f"    $display(\"lockstep {unit}: %0d field samples differ while {valid} is low, not counted\", "
                 "differences_unread);")
    if requests:
        summary = ", ".join(f"%0d {request}s" for request in requests)
        arguments = ", ".join(f"{request}s" for request in requests)
        emit(f"    $display(\"lockstep {unit}: {summary}\", {arguments});")
    for line in report_lines:
        emit(line)
    emit("  endtask")
    emit("")
    emit("  initial begin")
    emit("    void'($value$plusargs(\"seed=%d\", seed));")
    emit("    void'($value$plusargs(\"duration=%d\", duration));")
    if driven:
        emit("    if ($value$plusargs(\"break=%s\", break_rule))")
        emit(f"      $display(\"lockstep {unit}: stimulus breaks the %0s rule on purpose\", break_rule);")
    emit("    void'($urandom(seed));")
    emit(f"    $display(\"lockstep {unit}: seed %0d, %0d ns\", seed, duration);")
    emit("    #0.5;")
    emit("    for (int step = 0; step < duration; step++) begin")
    emit("      drive();")
    emit("      #0.25;")
    emit("      compare();")
    emit("      #0.75;")
    emit("      if (step % 100000 == 99999)")
    emit(f"        $display(\"lockstep {unit}: %0d ns, %0d differences\", step + 1, differences);")
    emit("    end")
    emit(f"    $display(\"lockstep {unit}: %0d output samples, %0d differences\", compared_always + compared_qualified, differences);")
    emit("    report();")
    emit("    if (differences == 0) $display(\"1 passed, 0 failed\");")
    emit("    else $display(\"0 passed, 1 failed\");")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"lockstep: {unit} bench with {len(inputs)} inputs, {len(resets)} resets, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
