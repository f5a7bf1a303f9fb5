# Equivalence of a layout netlist with the RTL, by gatesyn's reference and eqcheck

import os
import re
import shutil
import subprocess
import sys

level = os.environ["LEVEL"]
netlist = os.environ["NETLIST"]
# Hints of the synthesis runs, written by write_hints where clock gates were inferred. The top
# has two runs, its own logic's and its own, and SYNTH_DIR names both folders.
hint_folders = []
for folder in os.environ["SYNTH_DIR"].split():
    hint_folders.append(folder + "/hints" if os.path.isdir(folder + "/hints") else folder + "/stages")
libs = os.environ["LIB_FILES"].split()
rtl = os.environ["RTL_FILES"].split()
blackboxes = os.environ.get("BLACKBOXES", "").split()
clocks = os.environ["CLOCKS"].split()
constants = os.environ.get("CONSTANTS", "").split()
removed = os.environ.get("REMOVED_PORTS", "").split()
threads = os.environ.get("THREADS", "4")
budget = os.environ.get("BUDGET_S", "1800")

# Work folder
# eqcheck refuses paths through a symbolic link and inputs beside its job, so it runs in the real
# folder with its inputs one level below.
work = os.path.realpath(os.environ["OUT"])
shutil.rmtree(work, ignore_errors=True)
inputs = work + "/in"
os.makedirs(inputs)

# Reference from the RTL
command = ["gatesyn", "ref", "--top", level, "-o", inputs + "/ref.v", "--findings", inputs + "/findings.txt"]
command += [arg for lib in libs for arg in ("--lib", lib)]
command += [arg for box in blackboxes for arg in ("--blackbox", box)]
command += [arg for port in removed for arg in ("--remove-port", port)]
subprocess.run(command + rtl, check=True)

# Netlist without the scan outputs
# The chains drive them in the layout and constants in the RTL. They stay as inner nets.
text = open(netlist).read()
end = text.index(");")
header, body = text[:end], text[end:]
for port in removed:
    header = re.sub(r"\n\s*%s,?" % re.escape(port), "", header)
    header = re.sub(r",(\s*)$", r"\1", header)
    body = re.sub(r"\n\s*output\s+(\[[^\]]+\]\s*)?%s;" % re.escape(port),
                  lambda match: "\n wire %s%s;" % (match.group(1) or "", port), body, count=1)
    body = re.sub(r"\n\s*assign\s+%s(\[\d+\])?\s*=[^;]*;" % re.escape(port), "", body)
open(inputs + "/net.v", "w").write(header + body)
hint_copies = []
for number, folder in enumerate(hint_folders):
    copy = "in/hints" + (str(number) if number else "")
    shutil.copytree(folder, work + "/" + copy)
    hint_copies.append(copy)

# Keys that the hints ask of the job, such as how clock gates are read
needed = []
for copy in hint_copies:
    with open(work + "/" + copy + "/hints.lec") as file:
        for line in file:
            match = re.match(r"#\s*the job needs (\S+):\s*(.+)$", line.strip())
            if match and "%s: %s" % match.groups() not in needed:
                needed.append("%s: %s" % match.groups())

# Job
# Several clocks, and the test-mode bypass of the reset synchronizers, make eqcheck refuse pulses
# that the RTL cannot have, so control_rule is off. The scan enable is held low.
def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"

job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: '%s'" % level,
    "verilog_design2_top: '%s'" % level,
    "liberty_files: " + quoted(libs),
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: " + quoted(clocks),
    "control_rule: off",
    "constants: {%s}" % ", ".join("%s: 0" % name for name in constants),
    "hints: " + quoted(hint_copies),
    "budget_wall_s: " + budget,
    "threads: " + threads,
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
] + needed
open(work + "/job.yaml", "w").write("\n".join(job) + "\n")

# Only exit 0 is a proof
status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode
verdict = "equivalent" if status == 0 else "not proved (eqcheck exit %d)" % status
print("equiv %s: %s against the RTL, %s" % (level, os.path.basename(netlist), verdict))
sys.exit(status)
