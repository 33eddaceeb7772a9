import argparse
import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "whistler_csi"
LANE = "csi_mac_lane"
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"]
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
KIT_VTS = ["LVT", "RVT", "SLVT"]
SCENES = [("func", "SS"), ("func", "FF"), ("func", "TT"), ("shift", "SS"), ("shift", "FF"), ("shift", "TT")]
INSERTION_CORNERS = ["SS", "FF"]
INSERTION_LABELS = {
    "free_flop": "latest free flop",
    "gated_flop": "latest gated flop",
    "sram_pin": "latest SRAM clock pin",
    "lane_pin": "latest lane clock pin",
    "lane_flop": "latest flop inside a lane",
}

# Hold repair names its buffers hold<N>, the ECO stage's own repair hold_<N>. A delay cell under another name that
# drives no clock net counts too, as in the project's layout check.
HOLD_NAME = re.compile(r"(^|[./])hold_?\d+$")
HOLD_MASTER = re.compile(r"^(HB\d|BUF)")
DELAY_CELL = re.compile(r"^HB\d")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clktap_|clkrelay_|clkfeed_|clkpad_)")

SESSION_TCL = r"""
set out_dir $::env(OUT_DIR)

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# LIBRARIES
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
set macro_cells {}
foreach lib $::env(MACRO_LIBS) {
  set before [get_lib_cells -quiet */*]
  read_liberty $lib
  foreach cell [get_lib_cells -quiet */*] {
    if {$cell ni $before} {
      lappend macro_cells [get_name $cell]
    }
  }
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the libraries do not give time in ps"
}

# NETLISTS
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP_DESIGN)
set lanes [get_cells -quiet -filter "ref_name == $::env(LANE_DESIGN)" *]
if {![llength $lanes]} {
  error "no instance of $::env(LANE_DESIGN) in $::env(TOP_DESIGN)"
}
set lane_names [lmap lane $lanes { plain [get_full_name $lane] }]

proc inside_lane {name} {
  foreach lane $::lane_names {
    if {[string first $lane/ $name] == 0} {
      return 1
    }
  }
  return 0
}

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach lane $::lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
}

# CONSTRAINTS
# As in the flat timing check, the SPEF is read before the SDC, so that the port budgets take their reference from
# the routed tree, and again after it, because a set_load that follows the parasitics is timed wrongly until then.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach port $::env(FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
read_parasitics

# NETWORK WALK
proc leaf_loads {pin} {
  set loads {}
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_leaf] && [get_property $other direction] eq "input"} {
      lappend loads $other
    }
  }
  $others finish
  return $loads
}

proc driver_of {pin} {
  set found {}
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_top_level_port] && [get_property $other direction] eq "input"} {
      lappend found $other
    } elseif {[$other is_leaf] && [get_property $other direction] eq "output"} {
      lappend found $other
    }
  }
  $others finish
  if {[llength $found] != 1} {
    error "[get_full_name $pin] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc owner {pin} {
  return [get_cells -of_objects $pin]
}

# PARASITICS
# A driver without a load, such as a dummy clock load, has nothing to annotate. Any other unannotated driver fails.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set handle [open $out_dir/annotation.rpt]
set unannotated {}
set summaries 0
foreach line [split [read $handle] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line]} {
    incr summaries
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [llength [leaf_loads $pin]]} {
    lappend unannotated $name
  }
}
close $handle
if {$summaries != 2} {
  error "annotation.rpt: no annotation summary"
}
set handle [open $out_dir/annotation.tsv w]
puts $handle "unannotated_loaded_drivers\t[llength $unannotated]\t[join [lrange $unannotated 0 4] {, }]"
close $handle

# HOLD CHAINS
# A chain is a run of hold cells, each driving the next. Its slack is read at its last cell's output, the worst over
# every endpoint behind it, and its delay from the first cell's input to the last cell's output.
set hold_pattern {(^|[./])hold_?[0-9]+$}
set hold_cells [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  if {[inside_lane $name]} continue
  set master [get_property $inst ref_name]
  if {[regexp $hold_pattern $name] || [regexp {^HB[0-9]} $master]} {
    dict set hold_cells $name $inst
  }
}

proc drives_clock {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Delay cells of the clock tree are not hold cells.
dict for {name inst} $hold_cells {
  if {![regexp $hold_pattern $name] && [drives_clock $inst]} {
    dict unset hold_cells $name
  }
}

proc is_hold {pin} {
  return [dict exists $::hold_cells [plain [get_full_name [owner $pin]]]]
}

set table [open $out_dir/hold_chains.tsv w]
puts $table [join {head cells masters area_um2 driver tail endpoint endpoint_cell slack_rise slack_fall delay_rise
  delay_fall} \t]
dict for {name inst} $hold_cells {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  if {[llength $input] != 1} {
    error "hold cell $name has [llength $input] inputs"
  }
  set driver [driver_of $input]
  if {[$driver is_leaf] && [is_hold $driver]} continue

  set members [list $inst]
  set tails {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set outside 0
    foreach load [leaf_loads $output] {
      if {[is_hold $load]} {
        lappend members [owner $load]
        lappend queue [owner $load]
      } else {
        set outside 1
      }
    }
    if {$outside} {
      lappend tails $output
    }
  }
  set area 0.0
  set masters [dict create]
  foreach cell $members {
    set area [expr {$area + [get_property [get_property $cell liberty_cell] area]}]
    dict incr masters [get_property $cell ref_name]
  }
  set masters [join [lmap {master count} $masters { format %s*%d $master $count }] ,]

  foreach tail $tails {
    set worst ""
    set worst_slack 1e30
    foreach endpoint [get_fanout -from $tail -endpoints_only -flat] {
      set slack [get_property $endpoint slack_min]
      if {$worst eq "" || $slack < $worst_slack} {
        set worst $endpoint
        set worst_slack $slack
      }
    }
    set endpoint_name none
    set endpoint_cell none
    if {$worst ne ""} {
      set endpoint_name [plain [get_full_name $worst]]
      set endpoint_cell [expr {[$worst is_top_level_port] ? "port" : [get_property [owner $worst] ref_name]}]
    }
    set row [list $name [llength $members] $masters [format %.5f $area] [plain [get_full_name $driver]] \
      [plain [get_full_name $tail]] $endpoint_name $endpoint_cell]
    foreach edge {rise fall} {
      lappend row [number [get_property $tail slack_min_$edge]]
    }
    foreach edge {rise fall} {
      lappend row [number [expr {[get_property $tail arrival_min_$edge] - [get_property $input arrival_min_$edge]}]]
    }
    puts $table [join $row \t]
  }
}
close $table

# INSTANCES
if {$::env(INSTANCE_TABLE) ne ""} {
  set table [open $out_dir/instances.tsv w]
  puts $table [join {instance cell library area_um2 clock_output} \t]
  foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    if {[inside_lane $name]} continue
    set cell [$inst liberty_cell]
    set library none
    set area none
    if {$cell ne "NULL"} {
      set library [[$cell liberty_library] name]
      set area [format %.5f [get_property $cell area]]
    }
    puts $table [join [list $name [get_property $inst ref_name] $library $area [drives_clock $inst]] \t]
  }
  foreach lane $lanes {
    puts $table [join [list [plain [get_full_name $lane]] $::env(LANE_DESIGN) block none 0] \t]
  }
  close $table
}

# INSERTION
# Arrivals are the mean of the early and late arrival on the rising edge, as in the flat timing check, so that the
# derates cancel. They count from the clock edge at the port and include the SDC's driving cell.
proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc active_edge {pin} {
  set edge rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $edge
}

# Steps from the port to a sink, each {instance input output}, the port as {port {} port}.
proc clock_path {sink} {
  set steps {}
  set pin $sink
  while {1} {
    set driver [driver_of $pin]
    if {[$driver is_top_level_port]} {
      return [linsert $steps 0 [list port {} $driver]]
    }
    set inst [owner $driver]
    if {[regexp {^(INV|CKINV)} [get_property $inst ref_name]]} {
      error "inverting cell [get_full_name $inst] on the clock path of [get_full_name $sink]"
    }
    set inputs {}
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "[get_full_name $inst] has [llength $inputs] clock inputs on the path of [get_full_name $sink]"
    }
    set steps [linsert $steps 0 [list $inst [lindex $inputs 0] $driver]]
    set pin [lindex $inputs 0]
    if {[llength $steps] > 64} {
      error "no port found behind [get_full_name $sink]"
    }
  }
}

proc gated {sink} {
  foreach step [clock_path $sink] {
    set inst [lindex $step 0]
    if {$inst ne "port" && [string match ICG* [get_property $inst ref_name]]} {
      return 1
    }
  }
  return 0
}

proc has_clock {pin clock} {
  return [expr {$clock in [lmap item [get_property $pin clocks] { get_name $item }]}]
}

proc latest {pins} {
  set found ""
  foreach pin $pins {
    if {$found eq "" || [mid_arrival $pin] > [mid_arrival $found]} {
      set found $pin
    }
  }
  return $found
}

if {$::env(INSERTION_CLOCK) ne ""} {
  set clock $::env(INSERTION_CLOCK)
  set chosen [dict create]
  if {$::env(INSERTION_PINS) ne ""} {
    foreach {label name} $::env(INSERTION_PINS) {
      dict set chosen $label [get_pins $name]
    }
  } else {
    set flops {}
    set lane_flops {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
      if {[get_property [owner $pin] ref_name] in $macro_cells} continue
      if {[inside_lane [plain [get_full_name $pin]]]} {
        lappend lane_flops $pin
      } else {
        lappend flops [list $pin [mid_arrival $pin]]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $flops] {
      set pin [lindex $entry 0]
      set label [expr {[gated $pin] ? "gated_flop" : "free_flop"}]
      if {![dict exists $chosen $label]} {
        dict set chosen $label $pin
      }
      if {[dict size $chosen] == 2} break
    }

    set sram_pins {}
    foreach inst [sta::network_leaf_instances] {
      if {[get_property $inst ref_name] ni $macro_cells} continue
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[sta::is_clock $pin] && [has_clock $pin $clock]} {
          lappend sram_pins $pin
        }
      }
    }

    # A lane's clock pin is read at the leaf pin inside the lane that it feeds.
    set lane_pins {}
    foreach lane $lanes {
      foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        foreach load [leaf_loads $pin] {
          if {[sta::is_clock $load] && [has_clock $load $clock]} {
            lappend lane_pins $load
          }
        }
      }
    }
    foreach {label pins} [list sram_pin $sram_pins lane_pin $lane_pins lane_flop $lane_flops] {
      if {[llength $pins]} {
        dict set chosen $label [latest $pins]
      }
    }
  }

  set table [open $out_dir/insertion.tsv w]
  puts $table [join {label sink step instance cell input output net input_ps output_ps fanout slew_ps} \t]
  dict for {label sink} $chosen {
    if {[active_edge $sink] ne "rise"} {
      error "[get_full_name $sink] is not clocked on the rising edge"
    }
    set sink_name [plain [get_full_name $sink]]
    set step 0
    foreach entry [clock_path $sink] {
      lassign $entry inst input output
      if {$inst eq "port"} {
        set net [plain [get_full_name $output]]
      } else {
        set net [plain [get_full_name [$output net]]]
      }
      set tail [list $net [expr {$inst eq "port" ? "none" : [number [mid_arrival $input]]}] \
        [number [mid_arrival $output]] [llength [leaf_loads $output]] [number [get_property $output slew_max]]]
      if {$inst eq "port"} {
        set head [list port port none [plain [get_full_name $output]]]
      } else {
        set head [list [plain [get_full_name $inst]] [get_property $inst ref_name] [plain [get_full_name $input]] \
          [plain [get_full_name $output]]]
      }
      puts $table [join [concat [list $label $sink_name $step] $head $tail] \t]
      incr step
    }
    set cell [get_property [owner $sink] ref_name]
    puts $table [join [list $label $sink_name $step sink $cell $sink_name none none [number [mid_arrival $sink]] none \
      0 [number [get_property $sink slew_max]]] \t]
  }
  close $table
}

puts "session complete"
"""

WIRE_PY = r"""
import json
import sys

import odb

odb_path, request_path, answer_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


# The database escapes the brackets of flattened names.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def pin_place(net, name):
    for iterm in net.getITerms():
        if iterm.getInst().getName() in (name, escaped(name)):
            return centre(iterm.getBBox())
    for bterm in net.getBTerms():
        if bterm.getName() == name:
            return centre(bterm.getBBox())
    return None


answer = {}
for net_name, driver, load in json.load(open(request_path)):
    net = block.findNet(net_name) or block.findNet(escaped(net_name))
    if net is None:
        sys.exit(f"no net {net_name} in {odb_path}")
    layers = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                name = shape.layer.getName()
                length = max(box.getDX(), box.getDY()) - min(box.getDX(), box.getDY())
                layers[name] = layers.get(name, 0.0) + length / scale
    start, end = pin_place(net, driver), pin_place(net, load)
    if start is None or end is None:
        sys.exit(f"net {net_name}: no pin of {driver if start is None else load}")
    answer[f"{net_name}|{driver}|{load}"] = {"layers": layers,
                                              "distance": abs(start[0] - end[0]) + abs(start[1] - end[1])}
json.dump(answer, open(answer_path, "w"), indent=1)
"""


def stop(message):
    print(f"layout_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def say(line):
    print(f"layout_breakdown: {line}")


def need_file(path):
    if not path or not os.path.isfile(path):
        stop(f"missing input {path}")
    return path


def arguments():
    parser = argparse.ArgumentParser(description="Power, hold-cell and clock insertion breakdown of a top layout.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder that the defaults are in")
    parser.add_argument("--layout", default=f"{TOP}_eco1", help="folder of the top layout under BUILD/flow")
    parser.add_argument("--signoff-run", default=f"{TOP}-eco1", help="sign-off run folder under BUILD/signoff")
    parser.add_argument("--odb", help="default BUILD/flow/LAYOUT/6_final.odb")
    parser.add_argument("--netlist", help="default BUILD/flow/LAYOUT/6_final.v")
    parser.add_argument("--spef", help="default BUILD/flow/LAYOUT/6_final.spef")
    parser.add_argument("--signoff-dir", help="default BUILD/signoff/SIGNOFF_RUN")
    parser.add_argument("--lane-netlist", help=f"default BUILD/flow/{LANE}/6_final.v")
    parser.add_argument("--lane-spef", help=f"default BUILD/flow/{LANE}/6_final.spef")
    parser.add_argument("--lib-dir", help="unpacked kit Liberty, default BUILD/flow/lib")
    parser.add_argument("--macro-lib-dir", help="SRAM Liberty, default FLOW_HOME/platforms/asap7/lib/NLDM")
    parser.add_argument("--sdc", action="append", default=[], help=f"MODE=FILE, default constraints/{TOP}.MODE.sdc")
    parser.add_argument("--free", action="append", default=["shift=test_mode"],
                        help="MODE=PORT whose case analysis is lifted, as in the flat timing check")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="ps of hold slack that the last column of the hold scene table asks for")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow = os.path.join(args.build, "flow")
    args.odb = need_file(args.odb or os.path.join(flow, args.layout, "6_final.odb"))
    args.netlist = need_file(args.netlist or os.path.join(flow, args.layout, "6_final.v"))
    args.spef = need_file(args.spef or os.path.join(flow, args.layout, "6_final.spef"))
    args.lane_netlist = need_file(args.lane_netlist or os.path.join(flow, LANE, "6_final.v"))
    args.lane_spef = need_file(args.lane_spef or os.path.join(flow, LANE, "6_final.spef"))
    args.signoff_dir = args.signoff_dir or os.path.join(args.build, "signoff", args.signoff_run)
    args.report = need_file(os.path.join(args.signoff_dir, "report.json"))
    args.power = need_file(os.path.join(args.signoff_dir, "power", "instances.tsv"))
    args.lib_dir = args.lib_dir or os.path.join(flow, "lib")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    args.macro_lib_dir = args.macro_lib_dir or os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    args.macro_libs = [need_file(os.path.join(args.macro_lib_dir, f"{name}.lib")) for name in MACROS]

    given = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not path:
            stop(f"cannot read --sdc {entry}, expected MODE=FILE")
        given[mode] = path
    args.sdc_files = {mode: need_file(given.get(mode, os.path.join(ROOT, "constraints", f"{TOP}.{mode}.sdc")))
                      for mode in ("func", "shift")}
    args.free_ports = collections.defaultdict(list)
    for entry in args.free:
        mode, _, port = entry.partition("=")
        if not port:
            stop(f"cannot read --free {entry}, expected MODE=PORT")
        args.free_ports[mode].append(port)
    return args


def corner_libs(args, corner):
    found = []
    for group in KIT_GROUPS:
        for vt in KIT_VTS:
            matches = glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib"))
            if len(matches) != 1:
                stop(f"{len(matches)} Liberty files of {group} {vt} {corner} in {args.lib_dir}")
            found.append(matches[0])
    return found


# READING
def read_table(path, columns):
    if not os.path.isfile(path):
        stop(f"missing table {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            stop(f"{path}: unexpected columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                stop(f"{path} line {number}: cannot read '{line.strip()}'")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        stop(f"{path} is empty")
    return rows


def value(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        stop(f"{where}: cannot read the number '{text}'")


# SESSIONS
def run(command, log_path, timeout, environment=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        stop(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return time.time() - start


def timing_session(args, mode, corner, instances=False, insertion_pins=None):
    folder = os.path.join(args.out, "sessions", f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    script = os.path.join(folder, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION_TCL)
    insertion = mode == "func" and corner in INSERTION_CORNERS
    environment = dict(os.environ)
    environment.update({
        "OUT_DIR": folder,
        "CELL_LIBS": " ".join(corner_libs(args, corner)),
        "MACRO_LIBS": " ".join(args.macro_libs),
        "NETLISTS": f"{args.netlist} {args.lane_netlist}",
        "TOP_DESIGN": TOP,
        "LANE_DESIGN": LANE,
        "TOP_SPEF": args.spef,
        "LANE_SPEF": args.lane_spef,
        "SDC_FILE": args.sdc_files[mode],
        "FREE_PORTS": " ".join(args.free_ports.get(mode, [])),
        "INSTANCE_TABLE": "1" if instances else "",
        "INSERTION_CLOCK": args.clock if insertion else "",
        "INSERTION_PINS": " ".join(f"{label} {{{pin}}}" for label, pin in (insertion_pins or {}).items()),
    })
    log_path = os.path.join(folder, "session.log")
    seconds = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script], log_path,
                  args.timeout, environment)
    with open(log_path) as handle:
        if "session complete" not in handle.read():
            stop(f"{mode} {corner}: the session ended early, see {log_path}")
    annotation = os.path.join(folder, "annotation.tsv")
    with open(need_file(annotation)) as handle:
        fields = handle.readline().rstrip("\n").split("\t")
    if len(fields) != 3 or fields[0] != "unannotated_loaded_drivers" or not fields[1].isdigit():
        stop(f"{annotation}: cannot read {fields}")
    if fields[1] != "0":
        stop(f"{mode} {corner}: {fields[1]} loaded drivers without parasitics ({fields[2]})")
    say(f"{mode} {corner}: session took {seconds:.0f} s, every loaded driver annotated")
    return folder


# The top's database holds the nets up to a lane's pin, so a load inside a lane is taken at the lane instance, and a
# net inside a lane is left out.
def wire_key(row, following):
    driver = row["output"] if row["instance"] == "port" else row["instance"]
    load = following["input"].rpartition("/")[0] if following["instance"] == "sink" else following["instance"]
    if "/" in driver:
        return None
    return (row["net"], driver, load.split("/")[0])


def wire_session(args, rows):
    folder = os.path.join(args.out, "sessions", "wires")
    os.makedirs(folder, exist_ok=True)
    request = set()
    for row, following in zip(rows, rows[1:]):
        if row["instance"] != "sink" and following["label"] == row["label"]:
            key = wire_key(row, following)
            if key is not None:
                request.add(key)
    request = sorted(request)
    request_path = os.path.join(folder, "request.json")
    answer_path = os.path.join(folder, "answer.json")
    script = os.path.join(folder, "wires.py")
    with open(request_path, "w") as handle:
        json.dump(request, handle)
    with open(script, "w") as handle:
        handle.write(WIRE_PY)
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), "-python", script,
                   args.odb, request_path, answer_path], os.path.join(folder, "wires.log"), args.timeout)
    if not os.path.isfile(answer_path):
        stop(f"the wire session wrote no {answer_path}")
    with open(answer_path) as handle:
        answer = json.load(handle)
    say(f"wires of {len(answer)} clock nets read from {args.odb} in {seconds:.0f} s")
    return answer


# TEXT TABLES
def write_table(path, title, headings, rows, notes=()):
    if not rows:
        stop(f"table {title} is empty")
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(headings[column]), *(len(row[column]) for row in cells)) for column in range(len(headings))]
    lines = [title, ""]
    lines.append("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(item.rjust(width) if re.match(r"^[-+]?[\d.,%]+$", item) else item.ljust(width)
                               for item, width in zip(row, widths)).rstrip())
    if notes:
        lines.append("")
        lines.extend(notes)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {path}")


def mw(watts):
    return f"{watts * 1e3:.3f}"


# POWER
def power_tables(args, instances):
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    groups = ["clock", "sequential", "combinational", "macro", "leakage", "switching", "internal"]
    group_mw = {}
    for group in groups + ["power"]:
        key = "power_mw" if group == "power" else f"{group}_power_mw"
        if key not in figures:
            stop(f"{args.report} has no figure {key}")
        group_mw[group] = figures[key]
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    lane_mw = None
    for note in notes:
        found = re.match(rf"each {LANE} counts with the ([\d.]+) mW of its own run", note)
        if found:
            lane_mw = float(found.group(1))
    if lane_mw is None:
        stop(f"{args.report}: no power note gives the lane's own figure")

    rows = read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    by_name = {row["instance"]: row for row in instances}
    missing = [row["instance"] for row in rows if row["instance"] not in by_name]
    unpowered = set(by_name) - {row["instance"] for row in rows}
    if missing or unpowered:
        stop(f"sign-off's power table and the netlist differ: {len(missing)} instances not in the netlist "
             f"({', '.join(missing[:3])}), {len(unpowered)} without power ({', '.join(sorted(unpowered)[:3])})")

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit_class = collections.defaultdict(lambda: [0, 0.0])
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    lanes = 0
    for row in rows:
        where = f"{args.power} {row['instance']}"
        internal, switching, leakage, total = (value(row[key], where) for key in
                                               ("internal_w", "switching_w", "leakage_w", "total_w"))
        if None in (internal, switching, leakage, total):
            stop(f"{where}: power not given")
        kind = by_name[row["instance"]]["class"]
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        for table, key in ((totals, kind), (by_unit, unit_of(row["instance"], kind))):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
        by_unit_class[(unit_of(row["instance"], kind), kind)][0] += 1
        by_unit_class[(unit_of(row["instance"], kind), kind)][1] += total
        lanes += kind == "lane"

    # Sign-off's own groups against the instance table
    cells_mw = sum(totals[kind][4] for kind in totals if kind not in ("macro", "lane")) * 1e3
    macro_liberty_mw = totals["macro"][4] * 1e3
    lanes_mw = lanes * lane_mw
    stated_mw = group_mw["macro"] - macro_liberty_mw - lanes_mw
    checks = [("clock + sequential + combinational", group_mw["clock"] + group_mw["sequential"] +
               group_mw["combinational"], "standard cells in power/instances.tsv", cells_mw)]
    for part in ("internal", "switching", "leakage"):
        checks.append((part, group_mw[part], f"{part} column of power/instances.tsv", parts[part] * 1e3))
    checks.append(("total", group_mw["power"], "clock + sequential + combinational + macro",
                   group_mw["clock"] + group_mw["sequential"] + group_mw["combinational"] + group_mw["macro"]))
    for name, figure, against, measured in checks:
        if abs(figure - measured) > 0.001 * max(1.0, abs(figure)):
            stop(f"sign-off's {name} ({figure:.3f} mW) differs from the {against} ({measured:.3f} mW)")
    if stated_mw < 0:
        stop(f"the macro group ({group_mw['macro']:.3f} mW) is below the SRAM Liberty and lane figures")

    described = {
        "clock": "cells on the clock network",
        "sequential": "flops and latches off the clock network",
        "combinational": "all other standard cells",
        "macro": f"SRAM Liberty {macro_liberty_mw:.3f}, SRAM stated figures {stated_mw:.3f}, "
                 f"lanes {lanes} x {lane_mw:.3f}",
        "leakage": "standard cells and SRAM Liberty",
        "switching": "standard cells and SRAM Liberty",
        "internal": "standard cells and SRAM Liberty",
        "power": "clock + sequential + combinational + macro",
    }
    write_table(os.path.join(args.out, "power_groups.txt"), f"Sign-off power groups of {report.get('name')} (mW)",
                ["group", "mW", "holds"],
                [[group if group != "power" else "total", f"{group_mw[group]:.3f}", described[group]]
                 for group in groups + ["power"]],
                [f"Read from {args.report}.",
                 "Internal, switching and leakage cover the standard cells and the SRAMs' Liberty power only; the",
                 "SRAM stated figures and the lanes' own runs are in the macro group alone.",
                 "SRAM stated figures = macro group - SRAM Liberty - lanes."])

    order = ["clock tree", "hold cell", "sequential", "combinational", "fill/tap", "macro", "lane"]
    class_rows = []
    for kind in order:
        count, internal, switching, leakage, total = totals.get(kind, [0, 0, 0, 0, 0])
        extra = {"macro": stated_mw, "lane": lanes_mw}.get(kind, 0.0)
        class_rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(total),
                           f"{total * 1e3 + extra:.3f}"])
    unknown = set(totals) - set(order)
    if unknown:
        stop(f"instances of no class: {unknown}")
    write_table(os.path.join(args.out, "power_classes.txt"), "Top cells by class (mW, sign-off's workload)",
                ["class", "cells", "internal", "switching", "leakage", "instances.tsv", "with stated"],
                class_rows,
                ["'with stated' adds the SRAM stated figures to the macros and the lanes' own runs to the lanes,",
                 "as sign-off's macro group does. Clock tree: every cell that drives a clock net, and the dummy",
                 "loads."])

    unit_rows = []
    for unit, (count, internal, switching, leakage, total) in sorted(by_unit.items(), key=lambda item: -item[1][4]):
        if unit == "fill/tap":
            continue
        unit_rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(total)])
    write_table(os.path.join(args.out, "power_units.txt"), "Top cells by unit (mW, power/instances.tsv)",
                ["unit", "cells", "internal", "switching", "leakage", "total"], unit_rows,
                ["Unit: the first level of hierarchy in the instance name. Cells whose name has none (repair",
                 "buffers, hold cells of the flow's repair and the netlist's unnamed logic) are '(no unit)'.",
                 "Clock tree cells, whatever their name, are 'clock tree'. SRAMs count in their unit with their",
                 "Liberty power only, lanes with none; fill, tap and decap cells are left out."])

    cross_rows = [[unit, kind, count, mw(total)] for (unit, kind), (count, total) in
                  sorted(by_unit_class.items(), key=lambda item: (item[0][0], order.index(item[0][1])))
                  if unit != "fill/tap"]
    write_table(os.path.join(args.out, "power_unit_classes.txt"), "Top cells by unit and class (mW)",
                ["unit", "class", "cells", "total"], cross_rows)
    return {"groups": group_mw, "stated_mw": stated_mw, "macro_liberty_mw": macro_liberty_mw, "lanes_mw": lanes_mw}


def unit_of(name, kind):
    if kind == "clock tree":
        return "clock tree"
    if kind == "fill/tap":
        return "fill/tap"
    if "." in name:
        return name.split(".")[0]
    if kind == "lane":
        return name
    return "(no unit)"


def classify(instances):
    for row in instances:
        name, cell, library = row["instance"], row["cell"], row["library"]
        if cell == LANE:
            kind = "lane"
        elif cell in MACROS:
            kind = "macro"
        elif library == "none":
            if not FILL_CELL.match(cell):
                stop(f"{name} ({cell}) has no Liberty and is no fill, tap or decap cell")
            kind = "fill/tap"
        elif row["clock_output"] == "1" or CLOCK_NAME.match(name):
            kind = "clock tree"
            if HOLD_NAME.search(name):
                stop(f"{name} is named as a hold cell but drives a clock net")
        elif HOLD_NAME.search(name) or DELAY_CELL.match(cell):
            if not HOLD_MASTER.match(cell):
                stop(f"{name} is named as a hold cell but is a {cell}")
            kind = "hold cell"
        elif "_SEQ_" in library:
            kind = "sequential"
        else:
            kind = "combinational"
        row["class"] = kind
    return instances


# HOLD
def endpoint_kind(endpoint, cell, lane_names):
    if any(endpoint.startswith(f"{lane}/") for lane in lane_names):
        return "lane pin"
    if cell in MACROS:
        return "SRAM input"
    if endpoint.endswith("/SI") and cell.startswith("SDF"):
        return "scan input"
    return "other"


HOLD_COLUMNS = ["head", "cells", "masters", "area_um2", "driver", "tail", "endpoint", "endpoint_cell", "slack_rise",
                "slack_fall", "delay_rise", "delay_fall"]
KINDS = ["SRAM input", "scan input", "lane pin", "other"]


def hold_tables(args, folders, instances):
    lane_names = [row["instance"] for row in instances if row["class"] == "lane"]
    hold_names = {row["instance"] for row in instances if row["class"] == "hold cell"}
    cell_area = sum(float(row["area_um2"]) for row in instances if row["class"] not in ("macro", "lane", "fill/tap"))

    chains = {}
    for mode, corner in SCENES:
        path = os.path.join(folders[(mode, corner)], "hold_chains.tsv")
        for row in read_table(path, HOLD_COLUMNS):
            chain = chains.setdefault(row["head"], {"cells": int(row["cells"]), "area": float(row["area_um2"]),
                                                    "masters": row["masters"], "tails": {}, "scenes": {}})
            if int(row["cells"]) != chain["cells"]:
                stop(f"{path}: chain {row['head']} changes length between sessions")
            where = f"{path} {row['head']}"
            slacks = [value(row[key], where) for key in ("slack_rise", "slack_fall")]
            delays = [value(row[key], where) for key in ("delay_rise", "delay_fall")]
            scene = chain["scenes"].setdefault((mode, corner), {"with": None, "without": None})
            for slack, delay in zip(slacks, delays):
                if slack is None:
                    continue
                if delay is None:
                    stop(f"{where}: slack without a chain delay")
                if scene["with"] is None or slack < scene["with"]:
                    scene["with"] = slack
                if scene["without"] is None or slack - delay < scene["without"]:
                    scene["without"] = slack - delay
            timed = [slack for slack in slacks if slack is not None]
            if row["endpoint"] != "none" and timed:
                chain["tails"].setdefault((mode, corner), []).append((min(timed), row["endpoint"],
                                                                      row["endpoint_cell"]))

    counted = sum(chain["cells"] for chain in chains.values())
    if counted != len(hold_names):
        stop(f"the chains hold {counted} cells, the netlist {len(hold_names)} hold cells")

    # Each chain takes the kind of its worst endpoint in the first scene that times it, func FF before the rest.
    order = [("func", "FF")] + [scene for scene in SCENES if scene != ("func", "FF")]
    for head, chain in chains.items():
        for scene in order:
            if scene in chain["tails"]:
                _, endpoint, cell = min(chain["tails"][scene])
                chain["kind"] = endpoint_kind(endpoint, cell, lane_names)
                chain["endpoint"] = endpoint
                break
        else:
            stop(f"hold chain {head} reaches no timed endpoint in any scene")

    failing = {scene: sum(1 for chain in chains.values() if chain["scenes"].get(scene, {}).get("with") is not None
                          and chain["scenes"][scene]["with"] < 0) for scene in SCENES}

    kind_rows = []
    masters = collections.Counter()
    master_area = collections.Counter()
    for kind in KINDS:
        members = [chain for chain in chains.values() if chain["kind"] == kind]
        cells = sum(chain["cells"] for chain in members)
        area = sum(chain["area"] for chain in members)
        endpoints = len({chain["endpoint"] for chain in members})
        kind_rows.append([kind, len(members), endpoints, cells, f"{area:.2f}", f"{100 * area / cell_area:.2f}%"])
        for chain in members:
            for item in chain["masters"].split(","):
                master, _, count = item.rpartition("*")
                masters[(kind, master)] += int(count)
    total_area = sum(chain["area"] for chain in chains.values())
    total_cells = sum(chain["cells"] for chain in chains.values())
    kind_rows.append(["all", len(chains), len({chain["endpoint"] for chain in chains.values()}), total_cells,
                      f"{total_area:.2f}", f"{100 * total_area / cell_area:.2f}%"])
    write_table(os.path.join(args.out, "hold_kinds.txt"), "Hold cells by endpoint kind",
                ["endpoint kind", "chains", "endpoints", "cells", "area um2", "of cell area"], kind_rows,
                [f"Standard-cell area (every Liberty cell but SRAMs and lanes): {cell_area:.2f} um2.",
                 "A chain is a run of hold cells, each driving the next. Its endpoint is the worst-slack endpoint",
                 "behind its last cell at func FF (another scene where func FF does not time it)."])
    write_table(os.path.join(args.out, "hold_masters.txt"), "Hold cells by endpoint kind and cell",
                ["endpoint kind", "cell", "cells"],
                [[kind, master, count] for (kind, master), count in sorted(masters.items())])

    scene_names = [f"{mode} {corner}" for mode, corner in SCENES]
    scene_rows = []
    summary = {}
    for kind in KINDS + ["all"]:
        members = [chain for chain in chains.values() if kind == "all" or chain["kind"] == kind]
        row = [kind]
        for scene in SCENES:
            needed = [chain for chain in members if needed_in(chain, scene)]
            row.append(f"{sum(chain['cells'] for chain in needed)}")
            summary[(kind, scene)] = (len(needed), sum(chain["cells"] for chain in needed))
        anywhere = [chain for chain in members if any(needed_in(chain, scene) for scene in SCENES)]
        func_only = [chain for chain in anywhere if not any(needed_in(chain, scene) for scene in SCENES
                                                            if scene[0] == "shift")]
        with_margin = [chain for chain in members if any(needed_in(chain, scene, args.margin) for scene in SCENES)]
        row += [sum(chain["cells"] for chain in anywhere), sum(chain["cells"] for chain in func_only),
                sum(chain["cells"] for chain in members) - sum(chain["cells"] for chain in anywhere),
                f"{sum(chain['area'] for chain in members if chain not in anywhere):.2f}",
                sum(chain["cells"] for chain in with_margin)]
        scene_rows.append(row)
    write_table(os.path.join(args.out, "hold_scenes.txt"), "Hold cells needed by scene (cells)",
                ["endpoint kind"] + scene_names + ["any", "func only", "none", "none um2",
                                                   f"any at {args.margin:g} ps"],
                scene_rows,
                ["A chain is needed in a scene when its slack less its delay is below zero. The slack is the",
                 "worst hold slack through the chain's last cell, the delay the early arrival at that cell's",
                 "output less the early arrival at the first cell's input, each taken for the rising and for the",
                 "falling transition at the chain. 'none' counts the cells of chains needed in no scene, and",
                 "the last column the cells of chains without which some scene would have less than "
                 f"{args.margin:g} ps.",
                 "Chains that fail hold as they stand: " +
                 ", ".join(f"{mode} {corner} {count}" for (mode, corner), count in failing.items()) + "."])

    slack_rows = []
    for kind in KINDS:
        members = [chain for chain in chains.values() if chain["kind"] == kind]
        for scene in (("func", "FF"), ("shift", "FF")):
            withs = sorted(chain["scenes"][scene]["with"] for chain in members
                           if scene in chain["scenes"] and chain["scenes"][scene]["with"] is not None)
            withouts = sorted(chain["scenes"][scene]["without"] for chain in members
                              if scene in chain["scenes"] and chain["scenes"][scene]["without"] is not None)
            if not withs:
                continue
            slack_rows.append([kind, f"{scene[0]} {scene[1]}", len(withs), f"{withs[0]:.1f}",
                               f"{withs[len(withs) // 2]:.1f}", f"{withouts[0]:.1f}",
                               f"{withouts[len(withouts) // 2]:.1f}"])
    write_table(os.path.join(args.out, "hold_slacks.txt"), "Hold slack of the chains at FF (ps)",
                ["endpoint kind", "scene", "chains", "worst with", "median with", "worst without",
                 "median without"], slack_rows)
    return {"chains": chains, "summary": summary, "cell_area": cell_area}


def needed_in(chain, scene, margin=0.0):
    figures = chain["scenes"].get(scene)
    return figures is not None and figures["without"] is not None and figures["without"] < margin


# INSERTION
INSERTION_COLUMNS = ["label", "sink", "step", "instance", "cell", "input", "output", "net", "input_ps", "output_ps",
                     "fanout", "slew_ps"]


def piece_of(row, after_gate, inside):
    name, cell = row["instance"], row["cell"]
    if name == "port":
        return "port"
    if name == "sink":
        return "sink"
    local = name.split("/")[-1]
    prefix = "lane: " if inside else "gated " if after_gate else ""
    if local.startswith("clkbuf_port_"):
        return "port buffer"
    if cell.startswith("ICG"):
        return "clock gate"
    for start, piece in (("clktap_early_", "tap"), ("clkrelay_early_", "relay"), ("clkfeed_early_", "feed buffer"),
                         ("clkpad_early_", "delay cell"), ("clkbuf_leaf_", "leaf"), ("clkbuf_mend_", "leaf, mended"),
                         ("clkbuf_clone_", "clone tree")):
        if local.startswith(start):
            return prefix + piece
    level = re.match(r"^clkbuf_(\d+)_", local)
    if level and level.group(1) == "0":
        return prefix + "root"
    if level:
        return prefix + f"tree level {level.group(1)}"
    return prefix + "repair buffer"


def insertion_tables(args, corner, rows, wires):
    labels = list(dict.fromkeys(row["label"] for row in rows))
    text = []
    for label in labels:
        steps = [row for row in rows if row["label"] == label]
        sink = steps[-1]
        after_gate = False
        table = []
        for index, row in enumerate(steps):
            inside = "/" in row["instance"] and row["instance"] not in ("port", "sink")
            piece = piece_of(row, after_gate, inside)
            after_gate = after_gate or row["cell"].startswith("ICG")
            where = f"insertion {corner} {label} step {row['step']}"
            start = value(row["input_ps"], where)
            end = value(row["output_ps"], where)
            if row["instance"] == "sink":
                table.append([row["step"], "sink", row["sink"], row["cell"], f"{start:.1f}", "", "", "", "", ""])
                continue
            following = value(steps[index + 1]["input_ps"], where)
            cell_delay = "" if start is None else f"{end - start:.1f}"
            key = wire_key(row, steps[index + 1])
            wire = wires.get("|".join(key)) if key else None
            length = layers = distance = ""
            if wire is not None:
                length = f"{sum(wire['layers'].values()):.1f}"
                layers = " ".join(f"{layer}:{size:.0f}" for layer, size in sorted(wire["layers"].items())
                                  if size >= 0.5)
                distance = f"{wire['distance']:.1f}"
            elif key is not None:
                stop(f"{where}: no wire figures for net {row['net']}")
            table.append([row["step"], piece, row["instance"] if row["instance"] != "port" else row["output"],
                          row["cell"], "" if start is None else f"{start:.1f}", cell_delay, f"{end:.1f}",
                          f"{following - end:.1f}", row["fanout"], f"{length} {layers}".strip(), distance])
        text.append(f"{INSERTION_LABELS.get(label, label)}: {sink['sink']}, {float(sink['input_ps']):.1f} ps")
        text.append("")
        headings = ["step", "piece", "instance", "cell", "in ps", "cell ps", "out ps", "wire ps", "fanout",
                    "net um by layer", "to next um"]
        body = [row + [""] * (len(headings) - len(row)) for row in table]
        widths = [max(len(headings[column]), *(len(str(row[column])) for row in body)) for column in
                  range(len(headings))]
        text.append("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip())
        text.append("  ".join("-" * width for width in widths))
        for row in body:
            text.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
        text.append("")
    path = os.path.join(args.out, f"insertion_{corner}.txt")
    with open(path, "w") as handle:
        handle.write(f"Clock insertion of {args.clock} at {corner}, func mode, flat timing with SPEF (ps)\n\n")
        handle.write("\n".join(text))
        handle.write("Arrivals are the mean of early and late arrival on the rising edge. 'wire ps' runs from the\n"
                     "cell's output to the next cell's input; 'net um by layer' is the routed length of the whole\n"
                     "net, other loads included, and 'to next um' the Manhattan distance between the two pins.\n")
    say(f"wrote {path}")


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)
    for tool in ("sta", "openroad"):
        if shutil.which(tool) is None:
            stop(f"tool {tool} not found")
    for corner in {corner for _, corner in SCENES}:
        corner_libs(args, corner)
    say(f"layout {args.netlist}, sign-off run {args.signoff_dir}")

    folders = {}
    folders[("func", "SS")] = timing_session(args, "func", "SS", instances=True)
    insertion = {"SS": read_table(os.path.join(folders[("func", "SS")], "insertion.tsv"), INSERTION_COLUMNS)}
    chosen = {row["label"]: row["sink"] for row in insertion["SS"] if row["instance"] == "sink"}
    missing = [label for label in INSERTION_LABELS if label not in chosen]
    if missing:
        stop(f"no {', '.join(INSERTION_LABELS[label] for label in missing)} found at SS")
    for mode, corner in SCENES[1:]:
        folders[(mode, corner)] = timing_session(args, mode, corner,
                                                 insertion_pins=chosen if (mode, corner) == ("func", "FF") else None)
    insertion["FF"] = read_table(os.path.join(folders[("func", "FF")], "insertion.tsv"), INSERTION_COLUMNS)
    if {row["sink"] for row in insertion["FF"] if row["instance"] == "sink"} != set(chosen.values()):
        stop("the FF session did not trace the pins chosen at SS")

    instances = classify(read_table(os.path.join(folders[("func", "SS")], "instances.tsv"),
                                    ["instance", "cell", "library", "area_um2", "clock_output"]))
    power_tables(args, instances)
    hold_tables(args, folders, instances)
    wires = wire_session(args, insertion["SS"] + insertion["FF"])
    for corner in INSERTION_CORNERS:
        insertion_tables(args, corner, insertion[corner], wires)
    say(f"PASS, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
