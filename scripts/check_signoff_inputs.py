#!/usr/bin/env python3
"""Check that make builds every file that the sign-off configurations read.

Every string in a sign-off configuration that names a file under build/ must be a target of the makefile that
the sign-off goal reaches through its prerequisites, so that one make call on a clean checkout builds every
file before the first sign-off run starts. The makefile's rule database is read from make itself (make -pq),
with every variable expanded as make expands it, so a prerequisite that names a variable defined only further
down the makefile shows up as missing here as it does in the build.

With --prerequisites it also checks that every file under build/ that a rule of the makefile names as a
prerequisite is itself a target of an explicit rule or matches a pattern rule, so that a single stage run on an
empty build folder finds a rule for each file it needs and does not depend on another prerequisite having
been made first.

Exit status 0 when every file is reached, 1 when one is not, 2 when the database or a configuration can't be read.
"""
import argparse
import collections
import re
import subprocess
import sys
import tomllib

ASSIGNMENT = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_.]*\s*(:::=|::=|:=|\+=|\?=|!=|=)")


def rule_database(makefile, goal):
    """Targets and their prerequisites (normal and order-only) from make's printed database."""
    result = subprocess.run(["make", "--no-print-directory", "-pq", "-f", makefile, goal],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    # make -q exits 0 (up to date), 1 (needs remaking) or 2 (error); only 2 is a failure here.
    if result.returncode not in (0, 1):
        sys.stderr.write(result.stderr)
        raise SystemExit(f"error: make -pq {goal} exited {result.returncode}")
    lines = result.stdout.splitlines()
    try:
        start = lines.index("# Files")
    except ValueError:
        raise SystemExit("error: make's database has no '# Files' section")
    rules = {}
    not_target = False
    for line in lines[start + 1:]:
        if line.startswith("# files hash-table stats"):
            break
        if line == "# Not a target:":
            not_target = True
            continue
        if not line or line.startswith("#") or line.startswith("\t"):
            if not line:
                not_target = False
            continue
        match = re.match(r"^(\S(?:[^:]|\\:)*?)(::?)(.*)$", line)
        if not match:
            continue
        target, rest = match.group(1).strip(), match.group(3)
        if ASSIGNMENT.match(rest):
            continue  # a target-specific variable
        if not_target:
            not_target = False
            continue
        rules.setdefault(target, set()).update(rest.replace("|", " ").split())
    if goal not in rules:
        raise SystemExit(f"error: make's database has no rule for {goal}")
    return rules, pattern_rules(lines)


def pattern_rules(lines):
    """Targets of the pattern rules, as regular expressions, from the database's implicit rules."""
    try:
        start = lines.index("# Implicit Rules")
    except ValueError:
        raise SystemExit("error: make's database has no '# Implicit Rules' section")
    patterns = []
    for line in lines[start + 1:]:
        if line.startswith("# Files") or line.startswith("# Pattern-specific"):
            break
        if not line or line.startswith("#") or line.startswith("\t"):
            continue
        match = re.match(r"^(\S*%\S*?)::?(.*)$", line)
        # Only the makefile's own pattern rules for build files count, not make's built-in ones such as %: %,v.
        if match and match.group(1).startswith("build/") and not ASSIGNMENT.match(match.group(2)):
            target = match.group(1)
            patterns.append(re.compile("^" + ".+".join(re.escape(part) for part in target.split("%", 1)) + "$"))
    return patterns


def reached(rules, goal):
    seen = {goal}
    queue = collections.deque([goal])
    while queue:
        for prerequisite in rules.get(queue.popleft(), ()):
            if prerequisite not in seen:
                seen.add(prerequisite)
                queue.append(prerequisite)
    return seen


def build_files(value):
    if isinstance(value, str):
        if value.startswith("build/"):
            yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from build_files(item)
    elif isinstance(value, list):
        for item in value:
            yield from build_files(item)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--goal", default="signoff")
    parser.add_argument("--prerequisites", action="store_true",
                        help="also check that every prerequisite under build/ has a rule")
    parser.add_argument("configs", nargs="+", help="sign-off configurations that the goal runs")
    args = parser.parse_args()

    rules, patterns = rule_database(args.makefile, args.goal)
    made = reached(rules, args.goal)
    missing = 0
    files = 0
    for config in args.configs:
        try:
            with open(config, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise SystemExit(f"error: {config}: {error}")
        names = sorted(set(build_files(data)))
        if not names:
            raise SystemExit(f"error: {config} names no file under build/")
        for name in names:
            files += 1
            if name in made:
                print(f"{config}: {name}: reached")
            elif name in rules:
                print(f"{config}: {name}: MISSING, a target that {args.goal} does not reach")
                missing += 1
            else:
                print(f"{config}: {name}: MISSING, no rule makes it")
                missing += 1
    print(f"{files} files named by {len(args.configs)} configurations, {missing} not built by make {args.goal}")
    orphans = 0
    if args.prerequisites:
        needed = {}
        for target, prerequisites in rules.items():
            for prerequisite in prerequisites:
                if prerequisite.startswith("build/"):
                    needed.setdefault(prerequisite, []).append(target)
        for name in sorted(needed):
            if name not in rules and not any(pattern.match(name) for pattern in patterns):
                print(f"{name}: NO RULE, needed by {' '.join(sorted(needed[name]))}")
                orphans += 1
        print(f"{len(needed)} prerequisites under build/, {orphans} without a rule")
    return 1 if missing or orphans else 0


if __name__ == "__main__":
    sys.exit(main())
