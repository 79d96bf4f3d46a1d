#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def made_by(name):
    base = os.path.basename(name)
    if name.startswith('logs/'):
        if base.startswith('arrivals_'):
            return 'flow/handoff_arrivals.tcl'
        if base.startswith('views_') and base.endswith('.sdc'):
            return 'Makefile handoff, the stand-alone constraints without set_driving_cell'
        return 'flow/handoff.tcl'
    if name.startswith('constraints/'):
        return 'constraints/ of the commit, as sign-off read them'
    if base.endswith('.lib') or base.endswith('.lef') or base.endswith('_pins.tsv'):
        return 'flow/handoff.tcl'
    if base.endswith('.sdc'):
        return 'flow/handoff_sdc.tcl, with the arrivals of flow/handoff_arrivals.tcl'
    if base.endswith('.spef'):
        return 'sign-off parasitics'
    if base.endswith('.gds'):
        return 'final stage, GDS merge (flow/gds.py)'
    if base.endswith(('.odb', '.def', '.v')):
        return 'final stage (flow/final.tcl)'
    return 'handoff'


def git(*args):
    return subprocess.run(['git', *args], capture_output=True, text=True, check=True).stdout.strip()


def verdict_line(report_path):
    with open(report_path) as stream:
        report = json.load(stream)
    checks = report['checks']
    passed = sum(1 for check in checks.values() if check['status'] == 'pass')
    not_applicable = [name for name, check in checks.items() if check['status'] == 'n/a']
    failed = [name for name, check in checks.items() if check['status'] not in ('pass', 'n/a')]
    line = f"SIGNOFF {report['verdict']} {report['name']}: {passed} passed"
    if failed:
        line += '; not passed: ' + ', '.join(failed)
    if not_applicable:
        line += '; not applicable: ' + ', '.join(not_applicable)
    return line, report.get('inputs', {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True)
    parser.add_argument('--flow', required=True)
    parser.add_argument('--stage', default='final')
    parser.add_argument('--top', default='u3a')
    parser.add_argument('--report', required=True)
    parser.add_argument('--change', default='none')
    arguments = parser.parse_args()

    commit = git('rev-parse', 'HEAD')
    clean = 'clean' if not git('status', '--porcelain') else 'changed'
    stage_db = os.path.join(arguments.flow, arguments.stage, arguments.top + ".odb")
    stage_time = datetime.datetime.fromtimestamp(os.path.getmtime(stage_db), datetime.timezone.utc)
    run = f"{os.path.realpath(arguments.flow)}, stage {arguments.stage} of {stage_time:%Y-%m-%d %H:%M} UTC"

    files = []
    for root, _, names in os.walk(arguments.dir):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, arguments.dir)
            if relative != 'manifest.tsv':
                files.append(relative)
    files.sort()

    # the sign-off verdict holds only for the layout whose hashes it lists
    signoff = 'no sign-off report'
    if os.path.exists(arguments.report):
        signoff, inputs = verdict_line(arguments.report)
        stage = os.path.normpath(os.path.join(os.path.relpath(arguments.flow), arguments.stage))
        for name in (arguments.top + ".def", arguments.top + ".gds"):
            listed = inputs.get(os.path.join(stage, name))
            if listed and name in files and listed != sha256(os.path.join(arguments.dir, name)):
                signoff += f'; {name} differs from the one signed off'

    with open(os.path.join(arguments.dir, 'manifest.tsv'), 'w') as out:
        out.write('file\tbytes\tsha256\tmade_by\tcommit\ttree\trun\tchange\tsignoff\n')
        for name in files:
            path = os.path.join(arguments.dir, name)
            out.write('\t'.join([name, str(os.path.getsize(path)), sha256(path), made_by(name),
                                 commit, clean, run, arguments.change, signoff]) + '\n')
    print(f'manifest: {len(files)} files, commit {commit[:12]} ({clean}), {run}, change: {arguments.change}')
    print(f'manifest: {signoff}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
