# Equivalence of a mutated RTL module with the original from reset, by gatesyn and eqcheck

import os
import shutil
import subprocess
import sys

module = os.environ["MODULE"]
rtl = os.environ["RTL"]
patch = os.environ["PATCH"]
libs = os.environ["LIB_FILES"].split()
clocks = os.environ["CLOCKS"].split()
reset_name, reset_level = os.environ["RESET"].split("=")
threads = os.environ.get("THREADS", "4")
budget = os.environ.get("BUDGET_S", "600")
# Files read with the module, such as a harness around it that is then the top
sources = os.environ.get("SOURCES", "").split()

# Work folder
# eqcheck refuses paths through a symbolic link and inputs beside its job, so it runs in the real
# folder with its inputs one level below. The libraries are copied there for the same reason.
work = os.path.realpath(os.environ["OUT"])
shutil.rmtree(work, ignore_errors=True)
inputs = work + "/in"
for folder in ("original", "mutant", "netlist"):
    os.makedirs(inputs + "/" + folder)
local_libs = []
for lib in libs:
    shutil.copy(lib, inputs)
    local_libs.append("in/" + os.path.basename(lib))

# Mutant
original = inputs + "/original/" + os.path.basename(rtl)
mutant = inputs + "/mutant/" + os.path.basename(rtl)
shutil.copy(rtl, original)
with open(patch) as text, open(mutant, "w") as out:
    subprocess.run(["patch", "-s", "-p1", "-o", "-", rtl], stdin=text, stdout=out, check=True)

# References of both, and the mutant's netlist
# eqcheck takes word-level cells only on its first side, so each reference is compared with the
# mutant's netlist. Both comparisons passing makes the two RTL versions equal from reset.
for side, source in (("original", original), ("mutant", mutant)):
    subprocess.run(["gatesyn", "ref", "--top", module, "--ignore-assertions", "-o", "%s/%s/ref.v" % (inputs, side),
                    "--findings", "%s/%s/findings.txt" % (inputs, side)] + sources + [source], check=True)
command = ["gatesyn", "--top", module, "--threads", threads, "--same-polarity", "-o", inputs + "/netlist/net.v"]
command += [arg for lib in libs for arg in ("--lib", lib)]
subprocess.run(command + sources + [mutant], check=True, stdout=subprocess.DEVNULL)

# Jobs
# Registers are free, because synthesis may merge or recode them, and both sides start from the
# reset held for two clock ticks.
def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"

statuses = {}
for side in ("original", "mutant"):
    job = [
        "input_paths:",
        "  - ['in/%s/ref.v', 'in/%s/ref.v.boxes']" % (side, side),
        "  - ['in/netlist/net.v', 'in/%s/ref.v.boxes']" % side,
        "verilog_design1_top: '%s'" % module,
        "verilog_design2_top: '%s'" % module,
        "liberty_files: " + quoted(local_libs),
        "mode: reset",
        "registers: free",
        "reset: {%s: %s}" % (reset_name, reset_level),
        "reset_cycles: 2",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + quoted(clocks),
        "budget_wall_s: " + budget,
        "threads: " + threads,
        "report_json: '%s.json'" % side,
        "log_file: '%s.log'" % side,
    ]
    open("%s/%s.yaml" % (work, side), "w").write("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", side + ".yaml"], cwd=work, capture_output=True, text=True)
    verdicts = [line.split("[eqcheck] ", 1)[-1] for line in result.stdout.splitlines() if "Verdict:" in line]
    print("mutant_equiv %s, %s against the mutant's netlist: %s" % (module, side, verdicts[-1] if verdicts else "no verdict"))
    statuses[side] = result.returncode

# Only exit 0 of both is a proof. Exit 1 when the original differs from the mutant, else 2.
if statuses["original"] == 0 and statuses["mutant"] == 0:
    print("mutant_equiv %s: %s leaves every output as it was, from reset on" % (module, os.path.basename(patch)))
    sys.exit(0)
if statuses["original"] == 1 and statuses["mutant"] == 0:
    print("mutant_equiv %s: %s changes an output" % (module, os.path.basename(patch)))
    sys.exit(1)
print("mutant_equiv %s: not decided (eqcheck exit %d and %d)" % (module, statuses["original"], statuses["mutant"]))
sys.exit(2)
