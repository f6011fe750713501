#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# idle_power.py : cell power of the final netlist while idle
# ------------------------------------------------------------------------------
import gzip
import os
import re
import shlex
import signal
import subprocess
import sys
import time

NAME = "idle_power"
BENCH_TOP = "fpc_idle_tb"
SCOPE = BENCH_TOP + "/dut"


def finish(verdict, message):
    print("%s %s: %s" % (verdict, NAME, message))
    sys.exit(0 if verdict == "PASS" else 1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        finish("FAIL", "not run: %s is not set" % name)
    return value


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def run(command, log_path, timeout, cwd=None, env=None):
    """Runs a command in a process group of its own, killed whole on time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# ==============================================================================
# cell models
# ==============================================================================
# Combinational cells of the kit's RVT views come from its Verilog. Its
# sequential models are UDP tables that the simulator cannot build, and it has
# no other threshold voltages, so every other cell is modelled from its
# Liberty function, flop, latch or clock-gate group.
def liberty_cells(paths, wanted):
    found = {}
    for path in paths:
        text = read_text(path)
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name in wanted and name not in found:
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                found[name] = text[start.start():end]
    return found


def expression(text):
    text = text.strip().strip('"')
    converted = text.replace("!", "~").replace("*", "&").replace("+", "|")
    converted = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", converted))
    if re.search(r"[^\w\s~&|^()']", converted):
        raise ValueError("function %s" % text)
    return "(%s)" % converted


def clock_event(text):
    text = text.strip().strip('"').strip()
    inverted = re.fullmatch(r"!\s*(\w+)", text)
    if inverted:
        return "negedge " + inverted.group(1)
    if re.fullmatch(r"\w+", text):
        return "posedge " + text
    raise ValueError("clock %s" % text)


def liberty_model(cell, text):
    inputs, outputs, functions, roles = [], [], {}, {}
    heads = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', text))
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        body = text[head.end():end]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", body).group(1)
        pin = head.group(1)
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
            function = re.search(r'\n\s*(?:state_)?function\s*:\s*"([^"]+)"', body)
            if not function:
                raise ValueError("no function for %s" % pin)
            functions[pin] = function.group(1)
        for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin"):
            if re.search(role + r"\s*:\s*true", body):
                roles[role] = pin

    lines = ["module %s (%s);" % (cell, ", ".join(outputs + inputs))]
    if inputs:
        lines.append("  input %s;" % ", ".join(inputs))
    lines.append("  output %s;" % ", ".join(outputs))
    flop = re.search(r'\n\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text)
    latch = re.search(r'\n\s*latch\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text)
    if flop:
        state, complement, group = flop.groups()
        if re.search(r"\b(clear|preset)\s*:", group):
            raise ValueError("flop with a clear or preset")
        clock = re.search(r'clocked_on\s*:\s*"([^"]+)"', group).group(1)
        following = re.search(r'next_state\s*:\s*"([^"]+)"', group).group(1)
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (complement, state),
                  "  always @(%s) %s <= %s;" % (clock_event(clock), state, expression(following))]
    elif latch:
        state, complement, group = latch.groups()
        data = re.search(r'data_in\s*:\s*"([^"]+)"', group).group(1)
        enable = re.search(r'enable\s*:\s*"([^"]+)"', group).group(1)
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (complement, state),
                  "  always_latch if %s %s <= %s;" % (expression(enable), state, expression(data))]
    elif re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", text):
        lines += ["  reg IQ;", "  always_latch if (!%s) IQ <= %s | %s;" % (
            roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"], roles["clock_gate_test_pin"])]
    elif re.search(r"\n\s*(ff|latch|statetable)\s*\(", text):
        raise ValueError("sequential group")
    for pin in outputs:
        lines.append("  assign %s = %s;" % (pin, expression(functions[pin])))
    lines.append("endmodule")
    return "\n".join(lines)


def cell_models(netlist_text, model_dir, extra_models, lib_files, out):
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", netlist_text, re.M))
    provided = set()
    for path in extra_models:
        provided |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    kit_files = []
    for name in sorted(os.listdir(model_dir)):
        if not name.endswith(".v") or "SEQ" in name or name == "dff.v":
            continue
        modules = set(re.findall(r"^\s*module\s+(\w+)", read_text(os.path.join(model_dir, name)), re.M))
        if modules & used:
            kit_files.append(os.path.join(model_dir, name))
            provided |= modules
    wanted = used - provided
    found = liberty_cells(lib_files, wanted)
    missing = sorted(wanted - set(found))
    if missing:
        finish("FAIL", "not run: no model for %s" % ", ".join(missing))
    models = []
    for cell in sorted(found):
        try:
            models.append(liberty_model(cell, found[cell]))
        except (ValueError, AttributeError, KeyError) as error:
            finish("FAIL", "not run: cannot model %s from Liberty (%s)" % (cell, error))
    with open(out, "w") as stream:
        stream.write("\n\n".join(models) + "\n")
    return kit_files


# ==============================================================================
# activity window
# ==============================================================================
# The SAIF's duration runs from time 0, although toggles and high times are
# counted from the start of the dump only. The timer divides by the duration,
# so it is set to the window's length, and the clk toggles prove the window.
def window_activity(raw_path, out_path, window, cycles):
    start, stop = window
    text = read_text(raw_path)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not timescale or timescale.group(2) != "ps" or timescale.group(1) != "1":
        finish("FAIL", "no duration or time scale of 1 ps in %s" % raw_path)
    if int(duration.group(1)) != stop:
        finish("FAIL", "%s lasts %s ps, not up to the window's end at %d ps" % (raw_path, duration.group(1), stop))
    clock = re.search(r"\(clk\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*?\(TC\s+(\d+)\)", text)
    if not clock or int(clock.group(2)) != 2 * cycles:
        finish("FAIL", "no activity read: clk toggles %s times in %s, not %d"
               % (clock.group(2) if clock else "no", raw_path, 2 * cycles))
    text = text[:duration.start()] + "(DURATION %d)" % (stop - start) + text[duration.end():]
    with open(out_path, "w") as stream:
        stream.write(text)


# ==============================================================================
# check
# ==============================================================================
def main():
    netlist = setting("CHECK_NETLIST")
    spef = setting("CHECK_SPEF")
    sdc = setting("CHECK_SDC")
    lib_files = setting("LIB_FILES").split()
    model_dir = setting("CELL_MODEL_DIR")
    models = [os.path.abspath(path) for path in setting("SIM_MODELS").split()]
    bench = setting("CHECK_BENCH")
    build = shlex.split(setting("CHECK_BUILD"))
    binary = setting("CHECK_BINARY")
    run_args = shlex.split(setting("CHECK_RUN_ARGS", ""))
    session = shlex.split(setting("CHECK_SESSION"))
    out = os.path.abspath(setting("CHECK_OUT"))
    timeout = int(setting("CHECK_TIMEOUT", "300"))
    cycles = int(setting("IDLE_CYCLES", "2000"))
    unannotated_max = float(setting("IDLE_UNANNOTATED_MAX", "5"))
    bound = os.environ.get("IDLE_POWER_MAX_MW", "").strip()
    report_only = os.environ.get("IDLE_REPORT_ONLY", "").strip() == "1"
    if not bound and not report_only:
        finish("FAIL", "not run: no bound IDLE_POWER_MAX_MW for this build")
    activity = os.environ.get("CHECK_ACTIVITY", "").strip()
    for path in [netlist, spef, sdc, bench] + lib_files + models + ([activity] if activity else []):
        if not os.path.exists(path):
            finish("FAIL", "not run: missing %s" % path)
    if not os.path.isdir(model_dir):
        finish("FAIL", "not run: missing %s" % model_dir)
    os.makedirs(out, exist_ok=True)
    began = time.time()

    # ---------------------------------------------------------------- clocks of the constraints
    periods = {name: float(period) for name, period in
               re.findall(r"create_clock\s+-name\s+\{?(\w+)\}?\s+-period\s+([\d.]+)", read_text(sdc))}
    if "clk" not in periods or "cfg_clk" not in periods:
        finish("FAIL", "not run: no clk and cfg_clk periods in %s" % sdc)

    # ---------------------------------------------------------------- simulation
    if activity:
        saif = activity
        window_note = "activity from %s" % activity
    else:
        text = read_text(netlist)
        # Fill, decap and tap cells have no pins and are left out.
        text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)
        with open(os.path.join(out, "netlist.v"), "w") as stream:
            stream.write(text)
        kit_files = cell_models(text, model_dir, models, lib_files, os.path.join(out, "cell_models.v"))
        command = build + kit_files + [os.path.join(out, "cell_models.v")] + models + \
            [os.path.join(out, "netlist.v"), os.path.abspath(bench)]
        status = run(command, os.path.join(out, "build.log"), timeout, cwd=out)
        if status is None:
            finish("FAIL", "not run: the netlist did not build within %d s, see %s/build.log" % (timeout, out))
        if status != 0 or not os.path.exists(os.path.join(out, binary)):
            finish("FAIL", "not run: the netlist did not build (exit %s), see %s/build.log" % (status, out))

        raw = os.path.join(out, "idle_raw.saif")
        if os.path.exists(raw):
            os.remove(raw)
        plusargs = ["+clk_period_ps=%d" % round(periods["clk"]), "+cfg_period_ps=%d" % round(periods["cfg_clk"]),
                    "+cycles=%d" % cycles, "+activity=%s" % raw]
        status = run([os.path.join(out, binary)] + run_args + plusargs, os.path.join(out, "run.log"), timeout, cwd=out)
        if status is None:
            finish("FAIL", "not run: the simulation did not end within %d s, see %s/run.log" % (timeout, out))
        log = read_text(os.path.join(out, "run.log"))
        for line in log.splitlines():
            if line.startswith("IDLE ERROR"):
                print("  " + line)
        verdict = re.search(r"^IDLE (PASS|FAIL)", log, re.M)
        window = re.search(r"^IDLE window (\d+) (\d+) ps", log, re.M)
        if status != 0 or not verdict or not window:
            finish("FAIL", "not run: the simulation ended with exit %s and no verdict, see %s/run.log" % (status, out))
        if verdict.group(1) != "PASS":
            finish("FAIL", "the idle bench failed on the netlist, see %s/run.log" % out)
        if not os.path.exists(raw):
            finish("FAIL", "no activity read: the simulation wrote no %s" % raw)
        saif = os.path.join(out, "idle.saif")
        window_activity(raw, saif, (int(window.group(1)), int(window.group(2))), cycles)
        os.remove(raw)
        window_note = "%d cycles of clk at %g ps" % (cycles, periods["clk"])

    # ---------------------------------------------------------------- power at TT
    figures_path = os.path.join(out, "figures.txt")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    environment = dict(os.environ, LIB_FILES=" ".join(lib_files), CHECK_NETLIST=netlist, CHECK_SDC=sdc,
                       CHECK_SPEF=spef, CHECK_ACTIVITY=saif, ACTIVITY_SCOPE=SCOPE, FIGURES=figures_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
    status = run(session + [script], os.path.join(out, "power.log"), timeout, env=environment)
    if status is None:
        finish("FAIL", "not run: the power session did not end within %d s, see %s/power.log" % (timeout, out))
    power_log = read_text(os.path.join(out, "power.log"))
    failure = re.search(r"^FAIL idle_power: .*$", power_log, re.M)
    if failure:
        print(failure.group(0))
        sys.exit(1)
    if status != 0 or not os.path.exists(figures_path):
        finish("FAIL", "not run: the power session ended with exit %s, see %s/power.log" % (status, out))

    pins = 0
    origins = {}
    groups = {}
    for line in read_text(figures_path).splitlines():
        fields = line.split()
        try:
            if fields[0] == "pins":
                pins = int(fields[1])
            elif fields[0] == "origin":
                origins[fields[1]] = int(fields[2])
            elif len(fields) == 5:
                groups[fields[0]] = [float(value) * 1e3 for value in fields[1:]]
            else:
                raise ValueError(line)
        except (IndexError, ValueError):
            finish("FAIL", "not run: unparsed line in %s: %s" % (figures_path, line))
    for group in ("total", "sequential", "combinational", "clock", "macro"):
        if group not in groups:
            finish("FAIL", "not run: no %s power in %s" % (group, figures_path))

    # ---------------------------------------------------------------- annotation
    from_file = sum(count for origin, count in origins.items() if origin in ("saif", "vcd", "user"))
    from_clock = origins.get("clock", 0)
    annotated = from_file + from_clock
    if pins == 0 or from_file == 0:
        finish("FAIL", "no activity read from %s (%d of %d cell pins)" % (saif, from_file, pins))
    unannotated = 100.0 * (pins - annotated) / pins
    others = ", ".join("%s %d" % item for item in sorted(origins.items()) if item[0] not in ("saif", "vcd", "user", "clock"))
    print("  annotation: %d of %d cell pins (%.2f %%), %d from the activity file and %d from the clocks%s"
          % (annotated, pins, 100.0 - unannotated, from_file, from_clock, "; unannotated: " + others if others else ""))

    # ---------------------------------------------------------------- figures
    cells = groups["clock"][3] + groups["sequential"][3] + groups["combinational"][3]
    rows = ["%-15s %10s %10s %10s %10s" % ("group", "internal", "switching", "leakage", "total")]
    for group in ("clock", "sequential", "combinational", "macro"):
        rows.append("%-15s %10.4f %10.4f %10.4f %10.4f" % tuple([group] + groups[group]))
    rows.append("%-15s %10s %10s %10s %10.4f" % ("cells", "", "", "", cells))
    report = ["netlist   %s" % netlist, "window    %s" % window_note, "corner    TT, parasitics %s" % spef,
              "macros    typical views, estimate", "pins      %d of %d annotated (%.2f %% unannotated)"
              % (annotated, pins, unannotated), "", "power in mW"] + rows
    with open(os.path.join(out, "idle_power.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    for row in rows:
        print("  " + row)

    seconds = time.time() - began
    summary = ("cells %.3f mW (clock %.3f, sequential %.3f, combinational %.3f), SRAMs %.3f mW (estimate), %s, "
               "%.2f %% of %d pins unannotated, %.0f s" % (cells, groups["clock"][3], groups["sequential"][3],
                                                          groups["combinational"][3], groups["macro"][3],
                                                          window_note, unannotated, pins, seconds))
    if unannotated > unannotated_max:
        finish("FAIL", "%.2f %% of %d cell pins have no activity from %s, over %g %%"
               % (unannotated, pins, saif, unannotated_max))
    if report_only:
        finish("PASS", summary + ", no bound")
    if cells > float(bound):
        finish("FAIL", "cell power %.3f mW over the bound of %s mW; %s" % (cells, bound, summary))
    finish("PASS", summary + ", bound %s mW" % bound)


if __name__ == "__main__":
    main()
