#!/usr/bin/env python3
# Formal proofs that sign-off's surviving mutants change no output
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.abspath(os.environ.get("MUTANT_PROOF_DIR", os.path.join(ROOT, "build", "mutant_proofs")))
CASES = os.path.join(ROOT, "tests", "cases", "mutants")
HARNESS = os.path.join(ROOT, "checks", "mutant_proofs")
DROP_PATCHES = ["eco/drop/01_partition_mask.patch", "eco/drop/02_top_started.patch"]
CELL_MODELS = ["tb/cell_models.sv", "rtl/fakeram_256x128_model.sv"]

PDR_SECONDS = int(os.environ.get("MUTANT_PROOF_PDR_SECONDS", "900"))
BMC_SECONDS = int(os.environ.get("MUTANT_PROOF_BMC_SECONDS", "300"))
JOBS = int(os.environ.get("MUTANT_PROOF_JOBS", "4"))

# Units that the partition scopes cut out. Their outputs become inputs shared
# by both copies and their inputs become compared outputs, so a proof holds
# for every behaviour of the cut unit.
FETCH_SCORER_CUT = ["bounds_store", "bound_scorer", "bound_table", "partition_ctrl",
                    "partition_regs", "topk_heap", "clock_gate*u_gate_bound", "clock_gate*u_gate_heap"]
HEAP_CUT = ["topk_heap", "clock_gate*u_gate_heap", "fakeram_256x128"]
SRAM_CUT = ["fakeram_256x128"]

# Names of the heap's score and block nets in the partition and the units
# they enter, which differ between the copies by construction
HEAP_NETS = ["heap_root_score", "heap_top_score", "heap_top_block", "u_table.root_score",
             "u_fetch.root_score"]
HEAP_NETS += [f"u_table.g_compare[{k}].u_compare.root_score" for k in range(8)]
HEAP_NETS += [f"u_fetch.u_{unit}_compare.root_score" for unit in ("cand", "req", "arrive", "head")]

# Scopes: how the two copies are put side by side and what is compared
SCOPES = {
    # The heap with its outputs read through their valid bits, as the partition reads them
    "heap": {"kind": "harness", "top": "heap_miter", "modules": ["topk_heap"],
             "files": ["rtl/topk_heap.sv"], "harness": "heap_miter.sv"},
    # The clk-side register block, with the partitions' answers as the interface document gives them
    "slice_regs": {"kind": "harness", "top": "slice_regs_miter", "modules": ["slice_regs"],
                   "files": ["rtl/slice_regs.sv"], "harness": "slice_regs_miter.sv"},
    # The partition's key buffer and exact scorer, every other unit cut out
    "fetch_scorer": {"kind": "cut", "top": "idx_partition", "cut": FETCH_SCORER_CUT, "tie": {}},
    # The whole partition with its SRAMs cut out and no global threshold
    "partition_no_threshold": {"kind": "cut", "top": "idx_partition", "cut": SRAM_CUT,
                               "tie": {"thr_valid": "1'b0"}},
    # The partition with its heap cut out, against the same with the heap read through valid bits
    # Both copies have the same registers, so equivalence proves it register by register.
    # The heap's own output nets are the one difference and are left unmatched.
    "partition_heap_reads": {"kind": "cut", "top": "idx_partition", "cut": HEAP_CUT, "tie": {},
                             "engine": "equiv", "unmatched": HEAP_NETS},
}

# Name, revision, scope, expected outcome ("equal" for a survivor, "differs"
# for a mutant that the testbench catches, which must give a counterexample)
# and the patch in tests/cases/mutants, by default the one of the same name
MUTANTS = {
    "base": [
        ("partition_7", "base", "heap", "equal", None),
        ("partition_93", "base", "heap", "equal", None),
        ("partition_106", "base", "heap", "equal", None),
        ("heap_reads", "base", "partition_heap_reads", "equal", None),
        ("partition_99", "base", "fetch_scorer", "equal", None),
        ("partition_105", "base", "fetch_scorer", "equal", None),
        ("top_21", "base", "slice_regs", "equal", None),
        ("top_104", "base", "partition_no_threshold", "equal", None),
        ("drop_107", "drop", "partition_no_threshold", "equal", None),
        ("partition_103", "base", "heap", "differs", None),
    ],
    # The drop's partition draw. Its mutated netlist makes exactly the changes
    # of the base's 7, 93, 106, 99 and 103 in the heap and the exact scorer,
    # which the drop leaves as they are, so those patches serve.
    "drop": [
        ("partition_9", "drop", "heap", "equal", "partition_7"),
        ("partition_93", "drop", "heap", "equal", "partition_93"),
        ("partition_106", "drop", "heap", "equal", "partition_106"),
        ("heap_reads", "drop", "partition_heap_reads", "equal", None),
        ("partition_99", "drop", "fetch_scorer", "equal", "partition_99"),
        ("partition_104", "drop", "heap", "differs", "partition_103"),
    ],
}

# The tree's own revision. make drop-check-mutant-proofs runs this script in
# the drop's patched copy, where the drop's patches are already applied.
REVISION = os.environ.get("MUTANT_PROOF_REVISION", "base")


def partition_files():
    with open(os.path.join(ROOT, "designs", "idx_partition.json")) as handle:
        return json.load(handle)["files"]


def copy_tree(destination, patches):
    """Copy of rtl/ and tb/ with the patches applied, in destination."""
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(destination, folder))
    for patch in patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-d", destination, "-p1", "--forward", "--batch",
                                     "--fuzz=0", "--no-backup-if-mismatch", "--quiet"],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{os.path.relpath(patch, ROOT)} does not apply: {result.stdout}{result.stderr}")


def rename_modules(path, modules):
    with open(path) as handle:
        text = handle.read()
    for module in modules:
        text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
    with open(path, "w") as handle:
        handle.write(text)


# Formal model: memories into flops, clock gates into enables, one clock,
# every flop of both copies starting at zero
FORMAL_PREP = """\
hierarchy -top {top}
proc
memory_map
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr
select -assert-count 1 t:$*ff* %x:+[CLK] t:$*ff* %d
opt -fast
async2sync
formalff -clk2ff
techmap
opt -fast
aigmap
opt_clean
setundef -zero -init
stat
write_aiger -zinit {aiger}
"""


def harness_script(scope, gold, gate, work, outputs_only=False):
    gold_files = [os.path.join(gold, name) for name in scope["files"]]
    gate_files = []
    for name in scope["files"]:
        renamed = os.path.join(work, "mutant_" + os.path.basename(name))
        shutil.copy(os.path.join(gate, name), renamed)
        rename_modules(renamed, scope["modules"])
        gate_files.append(renamed)
    files = " ".join(gold_files + gate_files + [os.path.join(HARNESS, scope["harness"])])
    define = " -D OUTPUTS_ONLY" if outputs_only else ""
    aiger = "outputs.aig" if outputs_only else "miter.aig"
    script = f"read_slang{define} --top {scope['top']} {files}\n"
    return script + FORMAL_PREP.format(top=scope["top"], aiger=os.path.join(work, aiger))


def cut_script(scope, gold, gate, work):
    script = ""
    for label, tree in (("gold", gold), ("gate", gate)):
        files = " ".join(os.path.join(tree, name) for name in CELL_MODELS + partition_files())
        cut_modules = " ".join(f"{name}*" if "*" not in name else name for name in scope["cut"])
        cut_cells = " ".join(f"t:{name}*" if "*" not in name else f"t:{name}" for name in scope["cut"])
        script += f"read_slang --keep-hierarchy --top {scope['top']} {files}\n"
        script += f"hierarchy -top {scope['top']}\nproc\nmemory_map\nopt_clean\n"
        script += f"blackbox {cut_modules}\nflatten\n"
        script += f"select -module {scope['top']} {cut_cells}\nexpose -evert\nselect -clear\n"
        for port, value in scope["tie"].items():
            script += f"delete -port {scope['top']}/{port}\nconnect -set {port} {value}\n"
        script += f"opt_clean\nrename {scope['top']} {label}\ndesign -stash {label}\n"
    script += "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
    if scope.get("engine") == "equiv":
        with open(os.path.join(work, "unmatched.txt"), "w") as handle:
            handle.write("\n".join(scope["unmatched"]) + "\n")
        script += f"async2sync\nequiv_make -blacklist {os.path.join(work, 'unmatched.txt')} gold gate equiv\n"
        script += "hierarchy -top equiv\nformalff -declockgate\nasync2sync\n"
        script += "equiv_simple -seq 2\nequiv_induct -seq 4\nequiv_status -assert\n"
        return script
    script += "miter -equiv -flatten -make_assert gold gate miter\n"
    return script + FORMAL_PREP.format(top="miter", aiger=os.path.join(work, "miter.aig"))


def run_abc(aiger, commands, log, seconds):
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; fold; orpos; strash; {commands}"],
                            capture_output=True, text=True, timeout=seconds + 120)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.stdout


def build_miter(work, label):
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, label + ".log"), "-s",
                             os.path.join(work, label + ".ys")], capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise RuntimeError(f"the miter did not build (see {os.path.relpath(work, ROOT)}/{label}.log)")


def prove(name, revision, scope_name, expected, patch):
    start = time.time()
    work = os.path.join(BUILD, name)
    os.makedirs(work, exist_ok=True)
    scope = SCOPES[scope_name]
    mutant_patch = os.path.join(CASES, (patch or name) + ".patch")
    if name == "heap_reads":
        mutant_patch = os.path.join(HARNESS, "heap_reads_masked.patch")
    if revision != REVISION and not (revision == "drop" and REVISION == "base"):
        raise RuntimeError(f"a {revision} mutant cannot run in a {REVISION} tree")
    base_patches = []
    if revision != REVISION:
        base_patches = [os.path.join(ROOT, drop_patch) for drop_patch in DROP_PATCHES]
    gold = os.path.join(work, "gold")
    gate = os.path.join(work, "gate")
    copy_tree(gold, base_patches)
    copy_tree(gate, base_patches + [mutant_patch])

    if scope["kind"] == "harness":
        script = harness_script(scope, gold, gate, work)
    else:
        script = cut_script(scope, gold, gate, work)
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write(script)
    if scope.get("engine") == "equiv":
        try:
            build_miter(work, "miter")
        except RuntimeError:
            with open(os.path.join(work, "miter.log")) as handle:
                log = handle.read()
            if "unproven $equiv cells" not in log:
                raise
            return "UNDECIDED", "Yosys equiv_simple and equiv_induct left signals unproven", time.time() - start
        return "PROVED", "Yosys equiv_simple and equiv_induct", time.time() - start

    build_miter(work, "miter")

    aiger = os.path.join(work, "miter.aig")
    output = run_abc(aiger, f"&get; &scl; &scorr; &put; print_stats; pdr -T {PDR_SECONDS}",
                     os.path.join(work, "pdr.log"), PDR_SECONDS)
    verdict = None
    detail = "abc pdr"
    if "Property proved" in output:
        verdict = "PROVED"
    else:
        failed = re.search(r"was asserted in frame (\d+)", output)
        if failed and scope["kind"] == "harness":
            # The harness also asserts relations between the copies' states, which only
            # help the proof. A failure counts only if the outputs themselves differ.
            with open(os.path.join(work, "outputs.ys"), "w") as handle:
                handle.write(harness_script(scope, gold, gate, work, outputs_only=True))
            build_miter(work, "outputs")
            output = run_abc(os.path.join(work, "outputs.aig"), f"bmc3 -T {BMC_SECONDS}",
                             os.path.join(work, "outputs_bmc.log"), BMC_SECONDS)
            failed = re.search(r"was asserted in frame (\d+)", output)
            reached = re.search(r"No output asserted in (\d+) frames", output)
            if failed:
                verdict = "FAILED"
                detail = f"abc bmc3 on the outputs, counterexample of {int(failed.group(1)) + 1} cycles"
            elif reached:
                verdict = f"BOUNDED {reached.group(1)}"
                detail = "abc pdr refuted a state relation, bmc3 on the outputs"
            else:
                verdict = "UNDECIDED"
                detail = "abc pdr refuted a state relation, bmc3 on the outputs reached no bound"
        elif failed:
            verdict = "FAILED"
            detail = f"abc pdr, counterexample of {int(failed.group(1)) + 1} cycles"
        elif "UNDECIDED" in output:
            output = run_abc(aiger, f"bmc3 -T {BMC_SECONDS}", os.path.join(work, "bmc.log"), BMC_SECONDS)
            failed = re.search(r"was asserted in frame (\d+)", output)
            reached = re.search(r"No output asserted in (\d+) frames", output)
            if failed:
                verdict = "FAILED"
                detail = f"abc bmc3, counterexample of {int(failed.group(1)) + 1} cycles"
            elif reached:
                verdict = f"BOUNDED {reached.group(1)}"
                detail = f"abc pdr undecided after {PDR_SECONDS} s, bmc3"
            else:
                verdict = "UNDECIDED"
                detail = f"abc pdr undecided after {PDR_SECONDS} s, bmc3 reached no bound"
    if verdict is None:
        raise RuntimeError(f"no verdict in {os.path.relpath(work, ROOT)}/pdr.log")
    return verdict, detail, time.time() - start


def main():
    if REVISION not in MUTANTS:
        print(f"unknown revision: {REVISION}")
        return 1
    chosen = os.environ.get("MUTANTS", "").split()
    jobs = [mutant for mutant in MUTANTS[REVISION] if not chosen or mutant[0] in chosen]
    unknown = set(chosen) - {mutant[0] for mutant in MUTANTS[REVISION]}
    if unknown:
        print(f"unknown mutant: {' '.join(sorted(unknown))}")
        return 1
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            print(f"{tool} is not installed")
            return 1
    os.makedirs(BUILD, exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {pool.submit(prove, *mutant): mutant for mutant in jobs}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            try:
                results[mutant[0]] = future.result()
            except Exception as error:
                results[mutant[0]] = ("ERROR", str(error), 0.0)

    status = 0
    undecided = []
    print(f"{'Mutant':<16} {'Scope':<24} {'Result':<12} {'Time':>7}  Engine")
    for name, revision, scope, expected, patch in jobs:
        verdict, detail, seconds = results[name]
        note = ""
        if expected == "differs":
            note = "  (caught by the testbench, must fail)"
            if verdict != "FAILED":
                status = 1
                note = "  (caught by the testbench, but no counterexample: the check is blind)"
        elif verdict in ("FAILED", "ERROR"):
            status = 1
        elif verdict != "PROVED":
            undecided.append(name)
        print(f"{name:<16} {scope:<24} {verdict:<12} {seconds:6.0f}s  {detail}{note}")
    if status == 0 and undecided:
        print(f"not proved: {' '.join(undecided)}")
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
