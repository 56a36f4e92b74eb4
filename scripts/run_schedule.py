#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time

PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
GB = 1024 ** 3
USAGE = """run_schedule.py [options] --job NAME --memory GB --log FILE --command CMD [--class C] [--after NAME]
    [--light-after REGEX [--light-memory GB]] --job ...

Each --job starts a new job, and the options after it up to the next --job are that job's. Memory is in GB of
2**30 bytes, as free -g gives it."""


class Job:
    def __init__(self, name, command, log, memory, group, after, light_after, light_memory):
        self.name = name
        self.command = command
        self.log = log
        self.memory = memory
        self.group = group
        self.after = after
        self.light_after = re.compile(light_after) if light_after else None
        self.light_memory = memory if light_memory is None else light_memory
        self.light = False
        self.log_offset = 0
        self.log_rest = ""
        self.process = None
        self.start = None
        self.end = None
        self.returncode = None
        self.problem = ""
        self.tree_peak = 0
        self.tree_now = 0
        self.process_peak = 0
        self.process_peak_name = ""
        self.ready_since = None
        self.overran = False

    @property
    def estimate(self):
        return self.light_memory if self.light else self.memory

    @property
    def heavy_group(self):
        return None if self.light else self.group

    @property
    def done(self):
        return self.end is not None

    @property
    def failed(self):
        return self.returncode != 0

    def exit_text(self):
        if self.returncode is None:
            return "not started"
        if self.returncode < 0:
            try:
                return signal.Signals(-self.returncode).name
            except ValueError:
                return f"signal {-self.returncode}"
        return str(self.returncode)


# ARGUMENTS
def parse_arguments(argv):
    options = argparse.ArgumentParser(usage=USAGE, description="Run shell jobs within a memory budget and record "
                                      "the peak resident memory of each job's whole process tree.")
    options.add_argument("--budget", type=float, default=40.0,
                         help="GB that the estimates of running jobs may add up to (default 40)")
    options.add_argument("--max-jobs", type=int, default=4, help="jobs running at once (default 4)")
    options.add_argument("--keep-free", type=float, default=2.0,
                         help="GB of the machine's available memory to leave when a job starts (default 2)")
    options.add_argument("--wait-limit", type=float, default=120.0,
                         help="minutes a ready job may wait for the machine's memory before it is given up (default 120)")
    options.add_argument("--interval", type=float, default=1.0, help="seconds between samples (default 1)")
    options.add_argument("--table", required=True, help="TSV file for the table of jobs")
    options.add_argument("--trace", help="TSV file for every sample of every running job")

    # options of one job
    job_options = argparse.ArgumentParser(prog="--job", add_help=False)
    job_options.add_argument("name")
    job_options.add_argument("--command", required=True)
    job_options.add_argument("--log", required=True)
    job_options.add_argument("--memory", type=float, required=True)
    job_options.add_argument("--class", dest="group")
    job_options.add_argument("--after", action="append", default=[])
    job_options.add_argument("--light-after")
    job_options.add_argument("--light-memory", type=float)

    marks = [index for index, argument in enumerate(argv) if argument == "--job"]
    settings = options.parse_args(argv[:marks[0]] if marks else argv)
    if not marks:
        options.error("no --job given")

    jobs = []
    for begin, end in zip(marks, marks[1:] + [len(argv)]):
        try:
            given = job_options.parse_args(argv[begin + 1:end])
        except SystemExit:
            options.error(f"cannot read the job given by: {' '.join(argv[begin:end])}")
        try:
            jobs.append(Job(given.name, given.command, given.log, given.memory, given.group, given.after,
                            given.light_after, given.light_memory))
        except re.error as error:
            options.error(f"job {given.name}: --light-after does not compile: {error}")

    # names, waits and estimates
    names = [job.name for job in jobs]
    for job in jobs:
        if names.count(job.name) > 1:
            options.error(f"job {job.name} is given twice")
        for other in job.after:
            if other not in names:
                options.error(f"job {job.name} waits for {other}, which is not given")
        if job.memory <= 0 or job.light_memory <= 0:
            options.error(f"job {job.name} needs memory estimates above 0 GB")
        if job.light_memory != job.memory and not job.light_after:
            options.error(f"job {job.name} has --light-memory without --light-after")
    check_cycles(jobs, options)
    if settings.max_jobs < 1 or settings.interval <= 0 or settings.budget <= 0:
        options.error("--max-jobs, --interval and --budget must be above 0")
    return settings, jobs


def check_cycles(jobs, options):
    by_name = {job.name: job for job in jobs}
    state = {}

    def visit(job, path):
        if state.get(job.name) == "open":
            options.error("jobs wait for each other: " + " -> ".join(path + [job.name]))
        if state.get(job.name) == "closed":
            return
        state[job.name] = "open"
        for other in job.after:
            visit(by_name[other], path + [job.name])
        state[job.name] = "closed"

    for job in jobs:
        visit(job, [])


# PROCESS TABLE
def read_processes():
    processes = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat_file:
                stat = stat_file.read()
        except OSError:
            continue
        # The command name may hold spaces and brackets, so the fields are counted from the last bracket.
        close = stat.rindex(")")
        fields = stat[close + 2:].split()
        processes[int(entry)] = (int(fields[1]), int(fields[3]), int(fields[21]) * PAGE_BYTES,
                                 stat[stat.index("(") + 1:close], fields[0])
    return processes


def tree_members(root, processes, children):
    members = {root} if root in processes else set()
    stack = [root]
    while stack:
        for child in children.get(stack.pop(), ()):
            if child not in members:
                members.add(child)
                stack.append(child)
    # A process that left the tree by a double fork stays in the job's session.
    members.update(pid for pid, (_, session, _, _, _) in processes.items() if session == root)
    return members


def available_memory():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise RuntimeError("/proc/meminfo has no MemAvailable")


# SCHEDULER
class Scheduler:
    def __init__(self, settings, jobs):
        self.settings = settings
        self.jobs = jobs
        self.by_name = {job.name: job for job in jobs}
        self.stop_signal = None
        self.trace = None
        self.last_wait_note = {}

    def running(self):
        return [job for job in self.jobs if job.process is not None and not job.done]

    def pending(self):
        return [job for job in self.jobs if job.start is None and not job.done]

    def say(self, text):
        print(time.strftime("%H:%M:%S"), text, flush=True)

    def claimed(self):
        # A job that holds more than its estimate claims what it holds.
        return sum(max(job.estimate, job.tree_now / GB) for job in self.running())

    def fits(self, job):
        running = self.running()
        if len(running) >= self.settings.max_jobs:
            return False
        if job.group and any(other.heavy_group == job.group for other in running):
            return False
        return self.claimed() + job.memory <= self.settings.budget + 1e-9

    def machine_allows(self, job):
        # Memory that running jobs are estimated to take but do not hold yet is counted as taken.
        unclaimed = sum(max(0.0, other.estimate * GB - other.tree_now) for other in self.running())
        spare = available_memory() - unclaimed - self.settings.keep_free * GB
        return spare >= job.memory * GB, spare / GB

    def launch(self, job):
        job.start = time.time()
        try:
            os.makedirs(os.path.dirname(os.path.abspath(job.log)), exist_ok=True)
            with open(job.log, "w") as log:
                job.process = subprocess.Popen(["/bin/bash", "-c", job.command], stdin=subprocess.DEVNULL,
                                               stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            self.give_up(job, f"cannot start: {error}")
            return
        self.say(f"start {job.name} (estimate {job.memory:g} GB, {self.claimed():.1f} of "
                 f"{self.settings.budget:g} GB claimed), log {job.log}")

    def give_up(self, job, reason):
        job.problem = reason
        job.end = time.time()
        if job.start is None:
            job.start = job.end
        self.say(f"FAIL {job.name}: {reason}")

    def start_ready(self):
        for job in self.pending():
            if not all(self.by_name[other].done for other in job.after):
                continue
            if job.memory > self.settings.budget:
                self.give_up(job, f"its estimate of {job.memory:g} GB exceeds the budget of "
                                  f"{self.settings.budget:g} GB")
                continue
            if not self.fits(job):
                job.ready_since = None
                continue
            allowed, spare = self.machine_allows(job)
            if allowed:
                self.launch(job)
                continue
            now = time.time()
            job.ready_since = job.ready_since or now
            if now - job.ready_since > self.settings.wait_limit * 60:
                self.give_up(job, f"the machine had only {spare:.1f} GB to spare for "
                                  f"{self.settings.wait_limit:g} minutes")
            elif now - self.last_wait_note.get(job.name, 0) >= 300:
                self.last_wait_note[job.name] = now
                self.say(f"wait {job.name}: {job.memory:g} GB needed, {spare:.1f} GB to spare on the machine")

    def reap(self):
        for job in self.running():
            returncode = job.process.poll()
            if returncode is None:
                continue
            job.returncode = returncode
            job.end = time.time()
            verdict = "FAIL" if job.failed else "end"
            self.say(f"{verdict} {job.name}: exit {job.exit_text()} after {(job.end - job.start) / 60:.1f} min, "
                     f"tree peak {job.tree_peak / GB:.1f} GB, largest process {job.process_peak / GB:.1f} GB "
                     f"({job.process_peak_name})")
            processes = read_processes()
            leftovers = [pid for pid in tree_members(job.process.pid, processes, {}) if processes[pid][4] != "Z"]
            if leftovers:
                self.say(f"note: {job.name} left {len(leftovers)} processes of its session running")
            self.write_table()

    def watch_log(self, job):
        # Only whole lines are matched, so a line that is still being written waits for the next sample.
        try:
            with open(job.log, errors="replace") as log:
                log.seek(job.log_offset)
                text = log.read()
                job.log_offset = log.tell()
        except OSError:
            return
        lines = (job.log_rest + text).split("\n")
        job.log_rest = lines.pop()
        if any(job.light_after.search(line) for line in lines):
            job.light = True
            self.say(f"light {job.name} after {(time.time() - job.start) / 60:.1f} min: estimate "
                     f"{job.memory:g} -> {job.light_memory:g} GB" + (f", leaves {job.group}" if job.group else ""))

    def sample(self):
        running = self.running()
        for job in running:
            if job.light_after and not job.light:
                self.watch_log(job)
        if not running:
            return
        # process tree of each job
        processes = read_processes()
        children = {}
        for pid, (parent, _, _, _, _) in processes.items():
            children.setdefault(parent, []).append(pid)
        available = available_memory()
        for job in running:
            members = tree_members(job.process.pid, processes, children)
            sizes = [(processes[pid][2], processes[pid][3]) for pid in members]
            job.tree_now = sum(size for size, _ in sizes)
            largest, largest_name = max(sizes, default=(0, ""))
            job.tree_peak = max(job.tree_peak, job.tree_now)
            if job.tree_now > job.estimate * GB and not job.overran:
                job.overran = True
                self.say(f"note: {job.name} holds {job.tree_now / GB:.1f} GB, over its estimate of {job.estimate:g} GB")
            if largest > job.process_peak:
                job.process_peak, job.process_peak_name = largest, largest_name
            if self.trace:
                self.trace.write(f"{time.strftime('%H:%M:%S')}\t{job.name}\t{job.tree_now / GB:.2f}\t{len(members)}\t"
                                 f"{largest_name}\t{largest / GB:.2f}\t{job.estimate:g}\t{available / GB:.2f}\n")
        if self.trace:
            self.trace.flush()

    def stop(self, number, _frame):
        self.stop_signal = number

    def end_all(self):
        self.say(f"stopped by {signal.Signals(self.stop_signal).name}: ending the running jobs")
        for job in self.running():
            signal_job(job, signal.SIGTERM)
        deadline = time.time() + 20
        while self.running() and time.time() < deadline:
            self.reap()
            time.sleep(0.5)
        for job in self.running():
            signal_job(job, signal.SIGKILL)
            job.process.wait()
        self.reap()
        for job in self.pending():
            self.give_up(job, "not started before the scheduler was stopped")

    def run(self):
        for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
            signal.signal(number, self.stop)
        if self.settings.trace:
            self.trace = open(self.settings.trace, "w")
            self.trace.write("time\tjob\ttree_gb\tprocesses\tlargest\tlargest_gb\testimate_gb\tavailable_gb\n")
        try:
            while self.pending() or self.running():
                if self.stop_signal:
                    self.end_all()
                    break
                self.reap()
                self.start_ready()
                self.sample()
                time.sleep(self.settings.interval)
        except Exception:
            for job in self.running():
                signal_job(job, signal.SIGKILL)
            raise
        if self.trace:
            self.trace.close()
        self.write_table()
        self.print_table()
        failed = [job.name for job in self.jobs if job.failed]
        if failed:
            self.say(f"{len(failed)} of {len(self.jobs)} jobs failed: {', '.join(failed)}")
            return 1
        self.say(f"all {len(self.jobs)} jobs passed")
        return 0

    # TABLE
    def rows(self):
        rows = [["job", "start", "end", "minutes", "exit", "tree_peak_gb", "process_peak_gb", "largest_process"]]
        for job in self.jobs:
            minutes = f"{(job.end - job.start) / 60:.1f}" if job.done and job.process else "-"
            rows.append([job.name, clock(job.start if job.process else None), clock(job.end if job.process else None),
                         minutes, job.exit_text(), f"{job.tree_peak / GB:.2f}", f"{job.process_peak / GB:.2f}",
                         job.process_peak_name or "-"])
        return rows

    def write_table(self):
        os.makedirs(os.path.dirname(os.path.abspath(self.settings.table)), exist_ok=True)
        with open(self.settings.table, "w") as table:
            for row in self.rows():
                table.write("\t".join(row) + "\n")

    def print_table(self):
        rows = self.rows()
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        for job in self.jobs:
            if job.problem:
                print(f"{job.name}: {job.problem}")
        sys.stdout.flush()


def signal_job(job, number):
    try:
        os.killpg(job.process.pid, number)
    except ProcessLookupError:
        pass


def clock(moment):
    return time.strftime("%H:%M:%S", time.localtime(moment)) if moment else "-"


def main():
    settings, jobs = parse_arguments(sys.argv[1:])
    return Scheduler(settings, jobs).run()


if __name__ == "__main__":
    sys.exit(main())
