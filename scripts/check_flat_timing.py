#!/usr/bin/env python3
"""Flat timing of txc_top with its four banks, from both levels' netlists and parasitics, and the partition budgets."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
BANKS = [f"u_bank{index}" for index in range(4)]
MACROS = ["fakeram7_64x28", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
SESSIONS = ["func:SS", "func:FF", "shift:SS", "shift:FF"]
SESSION_SECONDS = 3600

# Partition budgets in ps. The bank's SDC takes the setup uncertainty out of
# its own side, so both sides are measured without it.
TOP_BUDGET = 500.0
BANK_BUDGET = 333.0
SETUP_UNCERTAINTY = 27.0
# In functional mode the banks' scan ports lead to the top's scan ports, not
# to a register of the top, so they have no budget to keep
UNJUDGED = {"scan_en", "scan_in", "scan_out"}

LIBRARY_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]


class Failure(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def liberty_files(corner):
    """The kit's cells of every threshold voltage at one corner, then the SRAMs' typical views."""
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = [os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{suffix}")
             for vt in ("RVT", "LVT", "SLVT") for group, date, suffix in LIBRARY_GROUPS]
    files += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing Liberty file {missing[0]}")
    return files


def level_inputs(layouts, top_run, bank_run, corners, allow_stale=False):
    """Netlist and parasitics of each level, checked against the layout they belong to.

    A SPEF older than its level's final DEF belongs to an earlier layout, and
    fails the check unless allow_stale is set.
    """
    found = {}
    notes = []
    for level, run in (("txc_top", top_run), ("txc_bank", bank_run)):
        netlist = os.path.join(layouts, level, "final.v")
        layout = os.path.join(layouts, level, "final.def")
        spefs = {corner: os.path.join(run, "parasitics", f"{corner}.spef") for corner in corners}
        for path in [netlist, layout] + list(spefs.values()):
            if not os.path.isfile(path):
                raise Failure(f"{level}: missing {shown(path)}")
        for corner, spef in spefs.items():
            if os.path.getmtime(spef) < os.path.getmtime(layout):
                message = f"{level}: {shown(spef)} is older than {shown(layout)}"
                if not allow_stale:
                    raise Failure(message + ", so it was extracted from an earlier layout")
                notes.append("stale parasitics allowed: " + message)
        found[level] = {"netlist": netlist, "spef": spefs}
    return found, notes


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def design_tcl(inputs, corner):
    """Tcl that reads the cells, links the top over the banks' netlist and reads every SPEF."""
    bank, top = inputs["txc_bank"], inputs["txc_top"]
    return f"""\
foreach file {tcl_list(liberty_files(corner))} {{ read_liberty $file }}
read_verilog {bank["netlist"]}
read_verilog {top["netlist"]}
link_design txc_top
puts "FLAT linked"
read_spef {top["spef"][corner]}
foreach instance {tcl_list(BANKS)} {{ read_spef -path $instance {bank["spef"][corner]} }}

# Drivers without parasitics, of which only those with loads matter
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set unannotated {{}}
foreach line [lrange [split $annotation \\n] 1 end] {{
    set name [string trim $line]
    if {{$name eq "" || [string match "Found*" $name]}} continue
    set pin [sta::find_pin $name]
    if {{$pin eq "NULL" || $pin eq ""}} {{ lappend unannotated $name; continue }}
    foreach vertex [$pin vertices] {{
        set edges [$vertex out_edge_iterator]
        while {{[$edges has_next]}} {{
            if {{[[$edges next] role] eq "wire"}} {{ lappend unannotated $name; break }}
        }}
        $edges finish
    }}
}}
if {{![string match "Found * unannotated drivers*" [lindex [split $annotation \\n] 0]]}} {{
    puts "FLAT unannotated ? the annotation report was not read"
}} else {{
    puts "FLAT unannotated [llength [lsort -unique $unannotated]] [lrange [lsort -unique $unannotated] 0 4]"
}}
"""


def constraints_tcl(sdc):
    # The SDC's port budgets count from the mean clock arrival at the
    # registers, which the sourced helper measures only once the tree is
    # marked as built.
    return f"""\
cd {ROOT}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
"""


def open_gates_tcl():
    # The timer passes no rising edge through a kit clock gate whose SE is
    # held at 1, which leaves every gated flop unclocked in shift mode. Each
    # gate's SE is held at 0 instead, so that the clock goes through as it
    # does on silicon, where SE at 1 keeps the gate open.
    return """\
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "SE"} { set_case_analysis 0 $pin }
    }
}
"""


def clock_pins_tcl():
    """Tcl proc: the rising-edge clock pins of flops and SRAMs, without clock gates."""
    return """\
proc sink_pins {} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell]} continue
        lappend sinks $pin
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "clk"} { lappend sinks $pin }
        }
    }
    return $sinks
}

proc number {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} { return $value }
    return ""
}
"""


def slack_tcl(report_base):
    return f"""\
set unclocked 0
foreach pin [sink_pins] {{
    if {{[number [get_property $pin arrival_max_rise]] eq ""}} {{ incr unclocked }}
}}
puts "FLAT unclocked $unclocked"
foreach {{side check}} {{max setup min hold}} {{
    # The capture runs its body in a scope of its own, so the body is built here
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    puts "FLAT slack $check [lindex $text end]"
    with_output_to_variable text [list report_tns -$side -digits 3]
    puts "FLAT tns $check [lindex $text end]"
    if {{[catch {{sta::endpoint_violation_count $side}} failing]}} {{ set failing ? }}
    puts "FLAT failing $check $failing"
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 \
                                      -format full_clock_expanded -digits 1]
    set report [open {report_base}.$check.rpt w]
    puts $report $text
    close $report
}}
"""


def budget_tcl():
    """Tcl that prints the mean clock arrival of each bank and the two sides of every bank port."""
    return f"""\
proc worst_times {{pin}} {{
    set arrival ""
    set required ""
    foreach edge {{rise fall}} {{
        set at [number [get_property $pin arrival_max_$edge]]
        set slack [number [get_property $pin slack_max_$edge]]
        if {{$at eq "" || $slack eq ""}} continue
        if {{$arrival eq "" || $at > $arrival}} {{ set arrival $at }}
        if {{$required eq "" || $at + $slack < $required}} {{ set required [expr {{$at + $slack}}] }}
    }}
    list $arrival $required
}}

set period [get_property [get_clocks clk] period]
puts "FLAT period $period"
foreach bank {tcl_list(BANKS)} {{
    set times {{}}
    foreach pin [all_registers -edge_triggered -clock_pins] {{
        if {{![string match $bank/* [get_full_name $pin]]}} continue
        set early [number [get_property $pin arrival_min_rise]]
        set late [number [get_property $pin arrival_max_rise]]
        if {{$early ne "" && $late ne ""}} {{ lappend times [expr {{($early + $late) / 2}}] }}
    }}
    if {{![llength $times]}} {{ puts "FLAT mean $bank none 0"; continue }}
    set mean [expr {{[tcl::mathop::+ {{*}}$times] / [llength $times]}}]
    puts "FLAT mean $bank $mean [llength $times]"

    # Each port's net inside the bank: its loads for an input, its driver for an output
    foreach port [get_pins $bank/*] {{
        set name [string range [get_full_name $port] [string length $bank/] end]
        if {{$name eq "clk"}} continue
        set direction [get_property $port direction]
        set inner [get_nets -quiet $bank/$name]
        set pins {{}}
        if {{$inner ne ""}} {{
            foreach pin [get_pins -quiet -of_objects $inner] {{
                if {{[get_property $pin direction] eq ($direction eq "input" ? "input" : "output")}} {{ lappend pins $pin }}
            }}
        }}
        set top_side none
        set bank_side none
        foreach pin $pins {{
            lassign [worst_times $pin] arrival required
            if {{$arrival eq "" || $required eq ""}} continue
            if {{$direction eq "input"}} {{
                set top [expr {{$arrival - $mean}}]
                set inside [expr {{$mean + $period - $required - {SETUP_UNCERTAINTY}}}]
            }} else {{
                set inside [expr {{$arrival - $mean}}]
                set top [expr {{$mean + $period - $required - {SETUP_UNCERTAINTY}}}]
            }}
            if {{$top_side eq "none" || $top > $top_side}} {{ set top_side $top }}
            if {{$bank_side eq "none" || $inside > $bank_side}} {{ set bank_side $inside }}
        }}
        puts "FLAT budget $bank $name $direction [llength $pins] $top_side $bank_side"
    }}
}}
"""


def session_script(inputs, mode, corner, sdc, build, budgets):
    report_base = os.path.join(build, f"{mode}_{corner}")
    parts = [design_tcl(inputs, corner), constraints_tcl(sdc)]
    if mode == "shift":
        parts.append(open_gates_tcl())
    parts += [clock_pins_tcl(), slack_tcl(report_base)]
    if budgets:
        parts.append(budget_tcl())
    parts.append('puts "FLAT done"\n')
    path = report_base + ".tcl"
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return path


def run_session(script, log_path, seconds=SESSION_SECONDS, threads=2):
    """Lines of the FLAT records from one timer session, its exit status and time."""
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", script],
                                    cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = f"timeout after {seconds} s"
    except OSError as error:
        status = f"cannot start the timer: {error}"
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return lines, status, time.time() - start


def session_problems(lines, status, log_path):
    """Problems that make a session's figures worthless, whatever they say."""
    problems = []
    if status != 0:
        problems.append(f"timer session: {status}, see {shown(log_path)}")
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        problems.append(f"{len(errors)} error lines, first: {errors[0]}")
    spef = [line for line in lines if re.search(r"STA-16\d\d|Warning 16\d\d", line)]
    if spef:
        problems.append(f"{len(spef)} parasitics warnings, first: {spef[0]}")
    if not any(line == "FLAT done" for line in lines):
        problems.append("the session did not reach its end")
    return problems


def records(lines, kind):
    return [line.split()[2:] for line in lines if line.startswith(f"FLAT {kind} ") or line == f"FLAT {kind}"]


def judge_slack(lines, mode, corner):
    """Problems and one summary line of a session's slack records."""
    problems = []
    found = {}
    for check in ("setup", "hold"):
        values = records(lines, "slack")
        value = next((words[1] for words in values if len(words) > 1 and words[0] == check), None)
        try:
            found[check] = float(value)
        except (TypeError, ValueError):
            problems.append(f"{mode} {corner}: no {check} slack in the log")
            continue
        tns = next((words[1] for words in records(lines, "tns") if len(words) > 1 and words[0] == check), "?")
        failing = next((words[1] for words in records(lines, "failing") if len(words) > 1 and words[0] == check),
                       "?")
        found[check + "_detail"] = f"tns {tns}, {failing} failing endpoints"
        if found[check] < 0:
            problems.append(f"{mode} {corner}: {check} slack {found[check]:.1f} ps ({found[check + '_detail']})")
    unannotated = records(lines, "unannotated")
    if not unannotated or unannotated[0][0] != "0":
        problems.append(f"{mode} {corner}: loaded nets without parasitics: {' '.join(unannotated[0]) if unannotated else '?'}")
    unclocked = records(lines, "unclocked")
    if not unclocked or unclocked[0][0] != "0":
        problems.append(f"{mode} {corner}: {unclocked[0][0] if unclocked else '?'} register clock pins see no clock")
    return problems, found


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def judge_budgets(lines):
    """Worst use of each side per instance and port group, and the problems with it."""
    problems = []
    means = {words[0]: words[1] for words in records(lines, "mean")}
    rows = {}
    for words in records(lines, "budget"):
        if len(words) != 6:
            problems.append(f"budget record not understood: {' '.join(words)}")
            continue
        bank, port, direction, pins, top_side, bank_side = words
        key = (bank, port_group(port), direction)
        row = rows.setdefault(key, {"ports": 0, "timed": 0, "top": None, "bank": None})
        row["ports"] += 1
        if top_side == "none" or bank_side == "none":
            continue
        row["timed"] += 1
        for side, value in (("top", float(top_side)), ("bank", float(bank_side))):
            if row[side] is None or value > row[side][0]:
                row[side] = (value, port)
    for bank in BANKS:
        if means.get(bank, "none") == "none":
            problems.append(f"{bank}: no clock arrival at its registers")
        if not any(key[0] == bank for key in rows):
            problems.append(f"{bank}: no port records")
    bank_limit = BANK_BUDGET - SETUP_UNCERTAINTY
    for (bank, group, direction), row in sorted(rows.items()):
        if group in UNJUDGED:
            continue
        if row["top"] and row["top"][0] > TOP_BUDGET:
            problems.append(f"{bank} {group}: top side {row['top'][0]:.1f} ps at {row['top'][1]}, over {TOP_BUDGET:.0f}")
        if row["bank"] and row["bank"][0] > bank_limit:
            problems.append(f"{bank} {group}: bank side {row['bank'][0]:.1f} ps at {row['bank'][1]}, over {bank_limit:.0f}")
    return rows, means, problems


def print_budgets(rows, means):
    bank_limit = BANK_BUDGET - SETUP_UNCERTAINTY
    print(f"partition budgets, func SS: top side at most {TOP_BUDGET:.0f} ps, bank side at most {bank_limit:.0f} ps "
          f"({BANK_BUDGET:.0f} less the {SETUP_UNCERTAINTY:.0f} ps uncertainty), from each bank's mean clock arrival")
    for bank in BANKS:
        print(f"  {bank}: mean clock arrival {float(means[bank]):.1f} ps" if means.get(bank, "none") != "none"
              else f"  {bank}: no mean clock arrival")
    print(f"  {'instance':9s} {'group':12s} {'dir':6s} {'timed':>9s} {'top side':>9s} {'bank side':>9s}  worst ports")
    for (bank, group, direction), row in sorted(rows.items()):
        top = f"{row['top'][0]:9.1f}" if row["top"] else f"{'-':>9s}"
        inside = f"{row['bank'][0]:9.1f}" if row["bank"] else f"{'-':>9s}"
        worst = ", ".join(sorted({row[side][1] for side in ("top", "bank") if row[side]}))
        if group in UNJUDGED:
            worst = "not judged"
        print(f"  {bank:9s} {group:12s} {direction[:3]:6s} {row['timed']:4d}/{row['ports']:<4d} {top} {inside}  {worst}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", default=os.path.join(ROOT, "build"),
                        help="folder with LEVEL/final.v and LEVEL/final.def of both levels (default build)")
    parser.add_argument("--top-run", default=os.path.join(ROOT, "build", "signoff", "txc_top"),
                        help="sign-off run of the top, whose parasitics/CORNER.spef are read")
    parser.add_argument("--bank-run", default=os.path.join(ROOT, "build", "signoff", "txc_bank"),
                        help="sign-off run of the bank")
    parser.add_argument("--sessions", default=",".join(SESSIONS), help="MODE:CORNER list (default %(default)s)")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode in place of constraints/txc_top.MODE.sdc")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "flat_timing"), help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, two threads each")
    parser.add_argument("--allow-stale", action="store_true", help="accept parasitics older than their layout")
    args = parser.parse_args()

    sessions = [tuple(item.split(":")) for item in args.sessions.split(",") if item]
    if not sessions or any(len(item) != 2 or item[1] not in ("SS", "TT", "FF") for item in sessions):
        sys.exit(f"FAIL flat-timing: sessions not understood: {args.sessions}")
    sdcs = {mode: os.path.join(ROOT, "constraints", f"txc_top.{mode}.sdc") for mode, _ in sessions}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        sdcs[mode] = os.path.abspath(path)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    try:
        for path in sdcs.values():
            if not os.path.isfile(path):
                raise Failure(f"missing constraints {path}")
        inputs, notes = level_inputs(os.path.abspath(args.layouts), os.path.abspath(args.top_run),
                                     os.path.abspath(args.bank_run), sorted({corner for _, corner in sessions}),
                                     args.allow_stale)
        scripts = [(mode, corner, session_script(inputs, mode, corner, sdcs[mode], build,
                                                 budgets=(mode, corner) == ("func", "SS")))
                   for mode, corner in sessions]
    except Failure as error:
        print(f"FAIL flat-timing: {error}")
        return 1

    for level, found in inputs.items():
        spefs = ", ".join(shown(path) for path in found["spef"].values())
        print(f"{level}: {shown(found['netlist'])} with {spefs}")
    for note in notes:
        print(note)

    start = time.time()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {(mode, corner): pool.submit(run_session, script, os.path.join(build, f"{mode}_{corner}.log"))
                   for mode, corner, script in scripts}
        results = {key: future.result() for key, future in futures.items()}
    print(f"{len(results)} sessions in {time.time() - start:.0f} s, logs and path reports in {shown(build)}")

    problems = []
    for (mode, corner), (lines, status, seconds) in results.items():
        log_path = os.path.join(build, f"{mode}_{corner}.log")
        trouble = session_problems(lines, status, log_path)
        failed, found = judge_slack(lines, mode, corner)
        trouble += failed
        setup = f"{found['setup']:.1f} ps ({found['setup_detail']})" if "setup" in found else "?"
        hold = f"{found['hold']:.1f} ps ({found['hold_detail']})" if "hold" in found else "?"
        print(f"{mode:5s} {corner}: setup {setup}, hold {hold}, {seconds:.0f} s")
        problems += [f"{mode} {corner}: {item}" if not item.startswith(mode) else item for item in trouble]
        if (mode, corner) == ("func", "SS"):
            rows, means, budget_problems = judge_budgets(lines)
            if rows:
                print_budgets(rows, means)
            problems += budget_problems

    if problems:
        for problem in problems:
            print(problem)
        print("FAIL flat-timing")
        return 1
    print(f"PASS flat-timing: no negative slack in {len(results)} sessions, every bank port within its budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
