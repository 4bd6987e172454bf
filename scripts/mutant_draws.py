#!/usr/bin/env python3
"""Tabulate sign-off's mutant draws from the report of each run (--only mutants --seed N)."""
import argparse
import json
import re
import sys
from pathlib import Path

ITEM = re.compile(r'^([0-9.]+) % \(at least [0-9]+\), ([0-9]+) of ([0-9]+) caught '
                  r'\(([0-9]+) others proved equivalent(?:, ([0-9]+) set aside)?\)(?:; see \S+)?$')
ASIDE = re.compile(r'^(all|control): set aside by rule, without proof, and redrawn: ([0-9, ]+)\. ')
NOTE = re.compile(r'^survivor ([0-9]+) \((all|control)\): (?:\S*/)?(rtl/[A-Za-z0-9_]+\.v):([0-9]+): (.*)$')


def read_draw(folder):
    report = Path(folder) / 'report.json'
    if not report.is_file():
        raise SystemExit(f'mutant_draws: no report in {folder}')
    checks = json.loads(report.read_text()).get('checks', {})
    if 'mutants' not in checks:
        raise SystemExit(f'mutant_draws: {report} has no mutants check')
    check = checks['mutants']
    if check.get('status') not in ('pass', 'fail'):
        raise SystemExit(f'mutant_draws: {report}: mutants check {check.get("status")}')
    sets = {}
    for item in check.get('items', []):
        match = ITEM.match(item.get('text', ''))
        if item.get('name') not in ('all', 'control') or not match:
            raise SystemExit(f'mutant_draws: {report}: unread item {item}')
        sets[item['name']] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    if set(sets) != {'all', 'control'}:
        raise SystemExit(f'mutant_draws: {report}: items {sorted(sets)}')
    survivors = []
    for note in check.get('notes', []):
        if ASIDE.match(note):
            continue
        match = NOTE.match(note)
        if not match:
            raise SystemExit(f'mutant_draws: {report}: unread note {note}')
        survivors.append((match.group(2), match.group(3), int(match.group(4)), match.group(5)))
    surviving = {name: sets[name][1] - sets[name][0] for name in sets}
    for name in sets:
        listed = sum(1 for survivor in survivors if survivor[0] == name)
        if listed != surviving[name]:
            raise SystemExit(f'mutant_draws: {report}: {surviving[name]} {name} survivors, {listed} named')
    return check['status'], sets, survivors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('draws', nargs='+', help='CONFIGURATION:SEED:FOLDER')
    parser.add_argument('--csv', required=True)
    args = parser.parse_args()

    rows = []
    for draw in args.draws:
        config, seed, folder = draw.split(':', 2)
        status, sets, survivors = read_draw(folder)
        rows.append((config, int(seed), status, sets, survivors))

    with open(args.csv, 'w') as out:
        out.write('# written by scripts/mutant_draws.py from the reports of sign-off\'s mutant check\n')
        out.write('configuration,seed,verdict,all_caught,all_drawn,control_caught,control_drawn,survivors\n')
        for config, seed, status, sets, survivors in rows:
            named = ' ## '.join(f'{kind} {path}:{line}: {text}' for kind, path, line, text in survivors)
            out.write(f'{config},{seed},{status},{sets["all"][0]},{sets["all"][1]},{sets["control"][0]},'
                      f'{sets["control"][1]},"{named.replace(chr(34), chr(39))}"\n')

    for config, seed, status, sets, survivors in rows:
        print(f'{config:10s} seed {seed:2d}  {status:4s}  all {sets["all"][0]:2d} of {sets["all"][1]:2d}'
              f'  control {sets["control"][0]:2d} of {sets["control"][1]:2d}')
        for kind, path, line, text in survivors:
            print(f'    {kind:7s} {path}:{line}: {text}')
    total = {name: sum(row[3][name][0] for row in rows) for name in ('all', 'control')}
    drawn = {name: sum(row[3][name][1] for row in rows) for name in ('all', 'control')}
    print(f'mutant_draws: {len(rows)} draws, all {total["all"]} of {drawn["all"]} caught, '
          f'control {total["control"]} of {drawn["control"]} caught')


if __name__ == '__main__':
    sys.exit(main())
