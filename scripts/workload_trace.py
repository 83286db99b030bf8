#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
from pathlib import Path

# the kit models are compiled with tracing off, so the SRAM wrappers' ports stand in for their macros
TRACED = [
    "pme_tb.core_clk",
    "pme_tb.core_rst_n",
    "pme_tb.in_tvalid",
    "pme_tb.in_tready",
    "pme_tb.rpt_tvalid",
    "pme_tb.rpt_tready",
    "pme_tb.apb_psel",
    "pme_tb.apb_penable",
    "pme_tb.apb_pwrite",
    "pme_tb.apb_pready",
    "pme_tb.dut.u_registers.run",
    "pme_tb.dut.u_registers.quiet",
    "pme_tb.dut.u_slice*.u_stage.clk",
    "pme_tb.dut.u_slice*.u_stage.wr_en",
    "pme_tb.dut.u_slice*.u_stage.rd_en",
    "pme_tb.dut.u_slice*.u_bank.clk",
    "pme_tb.dut.u_slice*.u_bank.en",
    "pme_tb.dut.u_slice*.u_bank.we",
    "pme_tb.dut.u_slice*.u_lane.u_*.clk",
    "pme_tb.dut.u_slice*.u_lane.u_*.en",
    "pme_tb.dut.u_slice*.u_lane.u_*.we",
    "pme_tb.dut.u_context_table.*.u_ram.clk",
    "pme_tb.dut.u_context_table.*.u_ram.en",
    "pme_tb.dut.u_context_table.*.u_ram.we",
    "pme_tb.dut.u_expander.u_ram.clk",
    "pme_tb.dut.u_expander.u_ram.en",
    "pme_tb.dut.u_expander.u_ram.we",
    "pme_tb.dut.u_report_fifo.u_ram.clk",
    "pme_tb.dut.u_report_fifo.u_ram.wr_en",
    "pme_tb.dut.u_report_fifo.u_ram.rd_en",
]

DUMP_MODULE = """module workload_trace_dump;
  string path;
  initial
    if ($value$plusargs("trace_file=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0);
    end
endmodule

bind pme_tb workload_trace_dump u_workload_trace_dump();
"""


def fail(message):
    sys.exit(f"workload trace: {message}")


def bench_command(bench_folder):
    command_file = bench_folder / "bench" / "build.log.cmd"
    if not command_file.is_file():
        fail(f"no bench build command at {command_file}; run signoff with --only design,bench first")
    text = command_file.read_text().strip()
    head, separator, command = text.partition(" && ")
    if not separator or not head.startswith("cd ") or "verilator" not in command:
        fail(f"unexpected command in {command_file}: {text[:120]}")
    return Path(head[3:].strip()), shlex.split(command)


def main():
    parser = argparse.ArgumentParser(description="Workload run of the RTL bench with its SRAM enables traced.")
    parser.add_argument("bench", type=Path, help="--out folder of signoff run --only design,bench")
    parser.add_argument("out", type=Path)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--extra", nargs="*", default=[], help="more source files, such as a checker")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--drop", help="leave lines with this text out of the log and count them")
    arguments = parser.parse_args()

    root, command = bench_command(arguments.bench.resolve())
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # own object folder, tracing on, and the sign-off probe left out
    words = []
    skip = False
    for word in command:
        if skip:
            skip = False
            continue
        if word == "--Mdir":
            skip = True
            continue
        if word.endswith("/probe.sv"):
            continue
        words.append(word)
    if words[0] != "verilator" or "--top-module" not in words:
        fail(f"the bench command does not run verilator on a top module: {' '.join(words[:6])}")

    config = out / "trace.vlt"
    config.write_text("`verilator_config\ntracing_off -scope \"*\"\n"
                      + "".join(f"tracing_on -scope \"{pattern}\"\n" for pattern in TRACED))
    dump = out / "workload_trace_dump.sv"
    dump.write_text(DUMP_MODULE)
    extra = [str(Path(path).resolve()) for path in arguments.extra]
    for path in extra:
        if not Path(path).is_file():
            fail(f"missing source {path}")
    words[1:1] = ["--trace", "--trace-max-width", "1", "--Mdir", str(out / "obj"), str(config)]
    words += [*extra, str(dump)]
    (out / "build.cmd").write_text(f"cd {root} && {shlex.join(words)}\n")

    with open(out / "build.log", "w") as log:
        if subprocess.run(words, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"verilator failed, see {out / 'build.log'}")
        make = ["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", f"-j{arguments.threads}",
                "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
        if subprocess.run(make, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"compilation failed, see {out / 'build.log'}")

    binary = out / "obj" / "bench"
    if not binary.is_file():
        fail(f"no bench binary at {binary}")
    trace = out / f"{arguments.test}.vcd"
    run = [str(binary), "+verilator+seed+1", f"+test={arguments.test}", *arguments.plusargs,
           f"+trace_file={trace}", "+period_ns=1"]
    (out / "run.cmd").write_text(f"cd {root} && {shlex.join(run)}\n")
    dropped = 0
    with open(out / "run.log", "w") as log:
        process = subprocess.Popen(run, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            if arguments.drop and arguments.drop in line:
                dropped += 1
            else:
                log.write(line)
        status = process.wait()
    lines = [line.strip() for line in (out / "run.log").read_text().splitlines()]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the {arguments.test} run did not pass (status {status}); see {out / 'run.log'}")
    if status and not arguments.drop:
        fail(f"the {arguments.test} run ended with status {status}; see {out / 'run.log'}")
    if arguments.drop:
        print(f"{dropped} lines with '{arguments.drop}' left out of the log, status {status}")
    if not trace.is_file() or trace.stat().st_size == 0:
        fail(f"the run wrote no trace at {trace}")
    print(f"trace {trace} ({trace.stat().st_size / 1e6:.1f} MB), log {out / 'run.log'}")


if __name__ == "__main__":
    main()
