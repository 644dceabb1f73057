#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAIL_LINE = re.compile(r"^BENCH FAIL: rx cycle (\d+): (.*)$")
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL)\b")
END_LINE = re.compile(r"\$finish\b")
ERROR_LINE = re.compile(r"^%Error|Assertion failed|^\[[0-9]+\] %Error")
CYCLES_LINE = re.compile(r"^MODEL: .*, (\d+) rx cycles$")


# SEEDS
def parse_seeds(text):
    seeds = []
    for part in re.split(r"[,\s]+", text.strip()):
        if not part:
            continue
        if ".." in part:
            low, high = part.split("..", 1)
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    if not seeds:
        raise SystemExit("seed regression: no seeds in '%s'" % text)
    return sorted(set(seeds))


def with_seed(plusargs, seed):
    words = shlex.split(plusargs)
    if any(word.startswith("+seed=") for word in words):
        words = ["+seed=%d" % seed if word.startswith("+seed=") else word for word in words]
    else:
        words.append("+seed=%d" % seed)
    return words


def test_name(plusargs):
    for word in shlex.split(plusargs):
        if word.startswith("+test="):
            return word[len("+test="):]
    return "default"


# BENCHES
# Levels whose benches compile the same files with the same options and run the same list share one
# build and one set of runs, and every run is reported for each of them.
def read_level(path):
    design = json.loads(Path(path).read_text())
    bench = design["bench"]
    files = list(design["files"]) + [name for name in bench["files"] if name not in design["files"]]
    level = {
        "name": design["top"],
        "design": str(path),
        "top": bench["top"],
        "files": files,
        "inc": list(design.get("inc") or []) + list(bench.get("inc") or []),
        "defines": list(design.get("defines") or []) + list(bench.get("defines") or []),
        "timescale": bench.get("timescale") or "1ns/1ps",
        "data": list(bench.get("data") or []),
        "plusargs": list(bench["plusargs"]),
        "period_ns": design["clocks"][0]["period_ns"] if design.get("clocks") else None,
    }
    level["key"] = json.dumps([level["top"], sorted(files), sorted(level["inc"]), sorted(level["defines"]),
                               level["timescale"], level["data"], level["plusargs"], level["period_ns"]])
    return level


def group_levels(levels):
    groups = []
    for level in levels:
        for group in groups:
            if group[0]["key"] == level["key"]:
                group.append(level)
                break
        else:
            groups.append([level])
    return groups


def build_bench(level, folder, verilate, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "files.f").write_text("".join(str(ROOT / name) + "\n" for name in level["files"]))
    command = shlex.split(verilate) + ["--binary", "--timing", "-Wno-fatal", "--top-module", level["top"],
                                       "--timescale", level["timescale"], "-Mdir", str(folder / "obj"),
                                       "-o", "bench", "-j", str(jobs), "-f", str(folder / "files.f")]
    command += ["-I" + str(ROOT / name) for name in level["inc"]]
    command += ["+define+" + name for name in level["defines"]]
    (folder / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        return None
    return binary


# RUNS
def judge(log_text, returncode, timed_out, seconds):
    lines = [line.rstrip() for line in log_text.splitlines()]
    first_fail = next((FAIL_LINE.match(line) for line in lines if FAIL_LINE.match(line)), None)
    verdicts = [line for line in lines if VERDICT_LINE.match(line)]
    errors = [line for line in lines if ERROR_LINE.search(line)]
    ended = any(END_LINE.search(line) for line in lines) and bool(verdicts)
    cycles = next((CYCLES_LINE.match(line).group(1) for line in lines if CYCLES_LINE.match(line)), "-")

    if timed_out:
        status, message = "timeout", "no end after %d s" % seconds
    elif returncode < 0:
        status, message = "crash", "killed by %s" % signal.Signals(-returncode).name
    elif not ended:
        status, message = "no verdict", "exit status %d with no BENCH verdict and $finish" % returncode
    elif returncode != 0:
        status, message = "fail", "exit status %d" % returncode
    elif first_fail or errors or any(line.startswith("BENCH FAIL") for line in verdicts):
        status, message = "fail", ""
    elif verdicts[-1] == "BENCH PASS":
        return {"status": "pass", "ended": True, "cycle": cycles, "message": ""}
    else:
        status, message = "fail", verdicts[-1]

    if first_fail:
        cycle, message = first_fail.group(1), first_fail.group(2)
    elif errors:
        cycle, message = cycles, errors[0]
    else:
        cycle = cycles
        if not message:
            message = next((line for line in verdicts if line.startswith("BENCH FAIL")), "no first message")
    watchdog = any("watchdog" in line for line in lines if line.startswith("BENCH FAIL"))
    return {"status": status, "ended": status == "fail" and not watchdog, "cycle": cycle, "message": message}


def run_one(binary, job, timeout):
    folder = job["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    for name in job["data"]:
        link = folder / Path(name).name
        if not link.exists():
            link.symlink_to(ROOT / name)
    command = [str(binary)] + job["words"]
    (folder / "run.cmd").write_text("cd %s && %s\n" % (shlex.quote(str(folder)), shlex.join(command)))
    start = time.monotonic()
    timed_out = False
    with open(folder / "run.log", "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            timed_out = True
            os.killpg(process.pid, signal.SIGKILL)
            returncode = process.wait()
    seconds = time.monotonic() - start
    result = judge((folder / "run.log").read_text(errors="replace"), returncode, timed_out, timeout)
    result["seconds"] = seconds
    return result


# REPORT
def write_report(out, groups, results, build_failures):
    columns = ["level", "test", "seed", "rx_cycle", "status", "first_message", "plusargs", "log", "seconds"]
    every = []
    for job, result in results:
        every.append([job["levels"], job["test"], str(job["seed"]), result["cycle"], result["status"],
                      result["message"], " ".join(job["words"]), str(job["folder"] / "run.log"),
                      "%.1f" % result["seconds"]])
    every.sort(key=lambda row: (row[0], row[1], int(row[2])))
    failing = [row for row in every if row[4] != "pass"]
    failing += [[names, "build", "-", "-", "no build", "bench did not build", "-", log, "-"] for names, log in build_failures]

    def tsv(rows):
        return "".join("\t".join(value.replace("\t", " ") for value in row) + "\n" for row in [columns] + rows)

    (out / "runs.tsv").write_text(tsv(every))
    (out / "failures.tsv").write_text(tsv(failing))

    text = []
    for group in groups:
        if len(group) > 1:
            text.append("%s share one bench (%s, %d files) and one list of %d runs: each run is made once a seed "
                        "and reported for all of them" % (" and ".join(level["name"] for level in group),
                                                          group[0]["top"], len(group[0]["files"]),
                                                          len(group[0]["plusargs"])))
    text.append("")
    for row in failing:
        text.append("FAIL %s  test %s  seed %s  rx cycle %s  %s: %s" % (row[0], row[1], row[2], row[3], row[4],
                                                                          row[5]))
        text.append("     %s" % row[7])
    if failing:
        text.append("")
    passed = sum(1 for row in every if row[4] == "pass")
    statuses = [result["status"] for job, result in results if not result["ended"]]
    watchdogs = sum(1 for status in statuses if status == "fail")
    killed = sum(1 for status in statuses if status == "timeout")
    for group in groups:
        names = ",".join(level["name"] for level in group)
        rows = [row for row in every if row[0] == names]
        for level in group:
            text.append("level %s: %d runs, %d passed, %d failed" % (
                level["name"], len(rows), sum(1 for row in rows if row[4] == "pass"),
                sum(1 for row in rows if row[4] != "pass")))
    text.append("runs %d, passed %d, failed %d, did not end %d (bench watchdog %d, time limit %d, crash or no "
                "verdict %d), builds failed %d" % (len(every), passed, len(every) - passed, len(statuses), watchdogs,
                                                   killed, len(statuses) - watchdogs - killed, len(build_failures)))
    (out / "report.txt").write_text("\n".join(text).lstrip("\n") + "\n")
    print("\n".join(text).lstrip("\n"))
    print("report: %s (failures: %s)" % (out / "report.txt", out / "failures.tsv"))
    return not failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+")
    parser.add_argument("--seeds", default="1..50")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--verilate", default="verilator")
    parser.add_argument("--bench", help="a built bench to run in place of building one")
    args = parser.parse_args()

    seeds = parse_seeds(args.seeds)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("report.txt", "failures.tsv", "runs.tsv"):
        (out / name).unlink(missing_ok=True)
    groups = group_levels([read_level(path) for path in args.designs])

    # BUILD
    binaries = {}
    build_failures = []
    for group in groups:
        level = group[0]
        names = ",".join(item["name"] for item in group)
        if args.bench:
            binaries[names] = Path(args.bench).resolve()
            continue
        folder = out / "bench" / level["name"]
        print("seed regression: building %s for %s" % (level["top"], names), flush=True)
        binary = build_bench(level, folder, args.verilate, args.jobs)
        if binary is None:
            print("seed regression: the bench of %s did not build, see %s" % (names, folder / "build.log"))
            build_failures.append((names, str(folder / "build.log")))
        else:
            binaries[names] = binary

    # RUN
    jobs = []
    for group in groups:
        level = group[0]
        names = ",".join(item["name"] for item in group)
        if names not in binaries:
            continue
        for index, plusargs in enumerate(level["plusargs"]):
            test = test_name(plusargs)
            for seed in seeds:
                words = with_seed(plusargs, seed)
                if level["period_ns"] is not None:
                    words.append("+period_ns=%s" % level["period_ns"])
                jobs.append({"levels": names, "binary": binaries[names], "test": test, "seed": seed,
                             "words": words, "data": level["data"],
                             "folder": out / "runs" / level["name"] / ("%02d_%s" % (index + 1, test)) /
                             ("seed_%d" % seed)})
    print("seed regression: %d runs, seeds %d to %d, %d at a time" % (len(jobs), seeds[0], seeds[-1], args.jobs),
          flush=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, job["binary"], job, args.timeout): job for job in jobs}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            job = futures[future]
            result = future.result()
            results.append((job, result))
            if result["status"] != "pass":
                print("  %s seed %d: %s" % (job["test"], job["seed"], result["status"]), flush=True)
            if done % 50 == 0:
                print("  %d of %d done" % (done, len(jobs)), flush=True)

    return 0 if write_report(out, groups, results, build_failures) else 1


if __name__ == "__main__":
    sys.exit(main())
