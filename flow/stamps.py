import hashlib
import os
import re
import sys
import time
from collections import namedtuple
from pathlib import Path

ROOT = Path(os.environ.get('STAMPS_ROOT') or Path(__file__).resolve().parents[1])

# outputs are listed in the order the flow's make rules need, a bare name
# under results/; kept outputs are copies that make renews only from their own
# source, so they may keep an older date, and extras are touched when present
# but never required or moved
Stage = namedtuple('Stage', 'name outputs inputs kept extras settings', defaults=((), (), (), ()))

ORDER = ['netlist', 'yosys', 'synth', 'floorplan', 'place_global', 'place_detail', 'cts', 'retune',
         'grt', 'drt', 'eco', 'final', 'views']

# earliest reader of each variable
VARIABLES = {
    'floorplan': 'CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN DIE_AREA CORE_AREA DIE_SIZE ENGINE_SIZE '
                 'MACRO_HEIGHTS NARROW_WIDTH CLUSTER_REVISION CLUSTER_BASE_WIDTH FOOTPRINT_TCL '
                 'MACRO_PLACEMENT_TCL MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PDN_TCL '
                 'POST_FLOORPLAN_TCL POST_TAPCELL_TCL CLUSTER_FUNC_SDC MIN_ROUTING_LAYER MAX_ROUTING_LAYER '
                 'MIN_CLK_ROUTING_LAYER PLACE_DENSITY',
    'place_global': 'GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL SCAN_CHAIN_ORDER SPREAD_PLACE_DENSITY SPREAD_DENSITY',
    'place_detail': 'POST_DETAIL_PLACE_TCL',
    'cts': 'CTS_BUF_LIST CTS_ARGS CLOCK_BALANCE_CELL CLOCK_BALANCE_STAGE CLOCK_BALANCE_SPREAD PRE_CTS_TCL '
           'SKIP_CTS_REPAIR_TIMING POST_CTS_TCL ENGINE_FLOW_SDC SDC_FILE_CLUSTER SCAN_TREE_TCL CLOCK_SPLIT_SPAN',
    'retune': 'ENGINE_CLOCK_OFFSET HOLD_CELLS',
    'grt': 'PRE_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR GLOBAL_ROUTE_ARGS GRT_REPAIR_HOLD GRT_REPAIR_ROUNDS '
           'DESIGN_REPAIR_FREE_PORTS SPREAD_HORIZONTAL_DENSITY',
    'drt': 'DETAILED_ROUTE_END_ITERATION SKIP_ANTENNA_REPAIR_POST_DRT',
    'final': 'PRE_FINAL_REPORT_TCL ADDITIONAL_GDS',
}

# scripts outside the stages
OUTSIDE = ['flow/check_sdc.tcl', 'flow/picture.tcl', 'flow/report_clock.tcl', 'flow/report_placed.tcl',
           'flow/write_sdc.tcl', 'flow/cluster/clock_detours.tcl', 'flow/cluster/congestion.tcl',
           'flow/cluster/hold_cause.tcl', 'flow/cluster/drt_rounds.tcl']

FLOORPLAN = ['2_1_floorplan.odb', '2_1_floorplan.sdc', '2_2_floorplan_macro.odb', '2_3_floorplan_tapcell.odb',
             '2_4_floorplan_pdn.odb', '2_floorplan.odb', '2_floorplan.sdc']
DETAIL_PLACE = ['3_4_place_resized.odb', '3_5_place_dp.odb', '3_place.odb', '3_place.sdc']
FINAL = ['5_3_fillcell.odb', '5_route.odb', '5_route.sdc', '6_1_fill.odb', '6_1_fill.sdc', '6_final.sdc',
         'logs/6_report.log', '6_final.odb', '6_final.def', '6_final.v', '6_1_merged.gds', '6_final.gds']
FINAL_KEPT = ['5_route.sdc', '6_1_fill.sdc', '6_final.sdc']
KLAYOUT = ['objects/klayout_tech.lef', 'objects/klayout.lyt']

# yosys only copies the constraints (1_2_yosys.sdc), so they are an input of
# the database step, and a new copy by engine-replace leaves the netlist be
ENGINE = [
    Stage('yosys', ['clock_period.txt', '1_1_yosys_canonicalize.rtlil', '1_2_yosys.v'],
          ['flow/synth.tcl', 'rtl/{ENGINE_RTL}.v'], kept=['clock_period.txt'], settings=['flow/flow.mk:DONT_USE']),
    Stage('synth', ['1_2_yosys.sdc', '1_synth.odb', '1_synth.sdc'], ['constraints/spgemm_engine.flow.sdc'],
          kept=['1_2_yosys.sdc']),
    Stage('floorplan', FLOORPLAN,
          ['flow/engine/floorplan.tcl', 'flow/pins.tcl', 'flow/rows.tcl', 'flow/engine/macros.tcl',
           'flow/engine/pdn.tcl', 'flow/scan_replace.tcl']),
    Stage('place_global', ['3_1_place_gp_skip_io.odb', '3_2_place_iop.odb', '3_3_place_gp.odb'],
          ['flow/scan_stitch.tcl']),
    Stage('place_detail', DETAIL_PLACE, ['flow/supplies.tcl'], kept=['3_place.sdc']),
    Stage('cts', ['4_1_tree.odb', '4_1_cts.odb', '4_cts.odb', '4_cts.sdc'],
          ['flow/cts_pre.tcl', 'flow/cts_post.tcl', 'flow/clock_gates.tcl', 'flow/clock_split.tcl', 'flow/clock_balance.tcl',
           'flow/scan_reorder.tcl']),
    Stage('grt', ['route.guide', '5_1_grt.odb', '5_1_grt.sdc'],
          ['flow/grt.tcl', 'flow/grt_repair.tcl', 'flow/hold_cells.tcl', 'flow/engine/global_route.tcl']),
    Stage('drt', ['5_2_route_drt.odb']),
    Stage('eco', ['5_2_route_clean.odb', '5_2_route_clean.spef', '5_2_route.odb'],
          ['flow/drc_eco.tcl', 'flow/extract.tcl', 'flow/vt_swap.tcl'],
          settings=['flow/flow.mk:engine-eco']),
    Stage('final', FINAL, kept=FINAL_KEPT, extras=KLAYOUT),
    Stage('views', ['spgemm_engine_slow.lib', 'spgemm_engine_typical.lib', 'spgemm_engine_fast.lib',
                    'spgemm_engine.lef'],
          ['flow/abstract.tcl'], settings=['flow/flow.mk:ABSTRACT_SOURCE', 'flow/flow.mk:engine-views']),
]


def top_stages(first, synth_outputs, eco, place=()):
    return [
        first,
        Stage('synth', synth_outputs,
              ['constraints/spgemm_cluster.flow.sdc', 'engine:spgemm_engine.lef', 'engine:spgemm_engine_slow.lib',
               'engine:spgemm_engine_fast.lib'],
              kept=['1_2_yosys.sdc']),
        Stage('floorplan', FLOORPLAN,
              ['flow/cluster/floorplan.tcl', 'flow/pins.tcl', 'flow/rows.tcl', 'flow/cluster/macros.tcl',
               'flow/cluster/pdn.tcl', 'flow/cluster/scan_replace.tcl', 'constraints/spgemm_cluster.func.sdc']),
        Stage('place_global', ['3_1_place_gp_skip_io.odb', '3_2_place_iop.odb', 'scan_chains.txt', '3_3_place_gp.odb'],
              ['flow/cluster/global_place.tcl', 'flow/cluster/place_registers.tcl', 'flow/cluster/spread.tcl',
               'flow/cluster/scan_stitch.tcl',
               *place]),
        Stage('place_detail', DETAIL_PLACE, ['flow/supplies.tcl'], kept=['3_place.sdc']),
        Stage('cts', ['4_1_tree.odb', '4_1_cts.odb', 'scan_chains_final.txt'],
              ['flow/cluster/cts_pre.tcl', 'flow/cluster/cts_post.tcl', 'flow/clock_gates.tcl',
               'flow/clock_balance.tcl', 'flow/cluster/engine_feed.tcl', 'flow/cluster/port_leaves.tcl',
               'flow/cluster/scan_tree.tcl', 'flow/scan_reorder.tcl']),

        # the flow's copy of 4_1_cts.odb rewrites both results of the retune,
        # so its log marks a retune that has run
        Stage('retune', ['4_cts.odb', '4_cts.sdc', 'logs/4_2_retune.log'],
              ['flow/cluster/engine_retune.tcl', 'flow/hold_cells.tcl']),
        Stage('grt', ['route.guide', '5_1_grt.odb', '5_1_grt.sdc'],
              ['flow/cluster/grt.tcl', 'flow/cluster/grt_repair.tcl', 'flow/cluster/global_route.tcl',
               'flow/cluster/spread.tcl']),
        Stage('drt', ['5_2_route_drt.odb']),
        Stage('eco', ['5_2_route_drt.spef', '5_2_route_eco.odb', '5_2_route_eco.spef', '5_2_route.odb'],
              ['flow/extract.tcl', 'flow/eco_repair.tcl', 'flow/vt_swap.tcl'], settings=[eco]),
        Stage('final', FINAL, ['flow/cluster/final_pre.tcl', 'engine:6_final.gds'], kept=FINAL_KEPT, extras=KLAYOUT),
    ]


NARROW_NETLIST = ['1_2_yosys.v', 'scan_chains_base.txt', '1_2_yosys.sdc']

LEVELS = {
    'engine': ('flow/engine/config.mk', ENGINE),
    'cluster': ('flow/cluster/config.mk', top_stages(
        Stage('yosys', ['clock_period.txt', '1_1_yosys_canonicalize.rtlil', '1_2_yosys.v'],
              ['flow/synth.tcl', 'flow/cluster/canonicalize.tcl', 'rtl/*.v'],
              kept=['clock_period.txt'], settings=['flow/flow.mk:DONT_USE']),
        ['1_2_yosys.sdc', '1_synth.odb', '1_synth.sdc'], 'flow/flow.mk:cluster-eco')),
    'cluster_narrow': ('flow/cluster_narrow/config.mk', top_stages(
        Stage('netlist', NARROW_NETLIST,
              ['base:1_2_yosys.v', 'base:scan_chains_final.txt', 'constraints/spgemm_cluster.flow.sdc',
               'flow/synth.tcl', 'flow/cluster/canonicalize.tcl'],
              kept=NARROW_NETLIST, settings=['flow/flow.mk:DONT_USE']),
        ['1_synth.odb', '1_synth.sdc'], 'flow/narrow.mk:cluster-narrow-eco',
        place=['flow/cluster_narrow/global_place.tcl'])),
}

STEP = 1_000_000
HASHES = {}


class Missing(Exception):
    pass


def sha1(data):
    return hashlib.sha1(data).hexdigest()


def file_sha1(path):
    if path not in HASHES:
        digest = hashlib.sha1()
        with open(path, 'rb') as stream:
            for block in iter(lambda: stream.read(1 << 20), b''):
                digest.update(block)
        HASHES[path] = digest.hexdigest()
    return HASHES[path]


def references(text):
    return re.findall(r'(?<!\$)\$[({]([A-Za-z_]\w*)[)}]', text)


def read_config(path, lines):
    text = (ROOT / path).read_text().replace('\\\n', ' ')
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        included = re.match(r'-?include\s+(.+)', line)
        assignment = re.match(r'(?:export\s+|override\s+)*([A-Za-z_]\w*)\s*(?:::=|:=|\?=|\+=|!=|=)(.*)', line)
        lines.append((path, assignment and assignment.group(1), line))
        if included:
            target = included.group(1).replace('$(PROJECT_ROOT)/', '')
            if '$' in target:
                raise Missing(f'{path}: cannot follow "{line}"')
            read_config(target, lines)
    return lines


class Level:
    def __init__(self, name, work):
        if name not in LEVELS:
            raise Missing(f'no level {name}: one of {", ".join(LEVELS)}')
        self.name = name
        self.work = Path(work).resolve()
        config, self.stages = LEVELS[name]
        self.engine = Path(os.environ.get('ENGINE_RESULTS') or self.work.parent / 'engine' / 'results')
        self.base = Path(os.environ.get('CLUSTER_BASE_WORK') or self.work.parent / 'cluster') / 'results'
        self.lines = read_config(config, [])
        self.values = {variable: line.split('=', 1)[1].strip() for _, variable, line in self.lines if variable}

        # A variable missing above goes to the first stage, and one that another
        # variable reads goes to the earlier stage of the two.
        position = {}
        for stage, names in VARIABLES.items():
            position.update((variable, ORDER.index(stage)) for variable in names.split())
        rank = {variable: position.get(variable, 0) for _, variable, _ in self.lines if variable}
        changed = True
        while changed:
            changed = False
            for _, variable, line in self.lines:
                for used in references(line):
                    if used in rank and rank[used] > rank.get(variable, 0):
                        rank[used] = rank.get(variable, 0)
                        changed = True
        self.line_stage = [self.stage_at(rank.get(variable, 0)) for _, variable, _ in self.lines]

    def stage_at(self, position):
        return next((stage.name for stage in self.stages if ORDER.index(stage.name) >= position), self.stages[-1].name)

    def output(self, name):
        return self.work / (name if '/' in name else 'results/' + name)

    def stamp(self, stage):
        return self.work / 'stamps' / f'{stage.name}.sha1'

    def inputs(self, stage):
        found = []
        for pattern in stage.inputs:
            kind, _, name = pattern.rpartition(':')
            if kind:
                found.append((pattern, (self.engine if kind == 'engine' else self.base) / name))
                continue
            for variable in re.findall(r'{(\w+)}', pattern):
                value = self.values.get(variable, '$')
                if '$' in value or not value.split():
                    raise Missing(f'{variable} in {LEVELS[self.name][0]}: no plain list of words')
                pattern = ' '.join(pattern.replace('{%s}' % variable, word) for word in value.split())
            for part in pattern.split():
                paths = sorted(ROOT.glob(part)) if '*' in part else [ROOT / part]
                if not paths or not all(path.is_file() for path in paths):
                    raise Missing(f'{part}: no such input')
                found += [(str(path.relative_to(ROOT)), path) for path in paths]
        return found

    def items(self, stage, previous):
        items = [f'{previous[1]} stage {previous[0]}']
        for label, path in self.inputs(stage):
            if not path.is_file():
                raise Missing(f'{label} ({path})')
            items.append(f'{file_sha1(path)} {label}')
        for config in dict.fromkeys(path for path, _, _ in self.lines):
            lines = '\n'.join(line for (path, _, line), name in zip(self.lines, self.line_stage)
                              if path == config and name == stage.name)
            items.append(f'{sha1(lines.encode())} {config} {stage.name}')
        for setting in stage.settings:
            items.append(f'{sha1(make_setting(setting).encode())} {setting}')
        return items

    def check(self):

        # repository inputs
        named = {}
        for index, stage in enumerate(self.stages):
            for label, _ in self.inputs(stage):
                named.setdefault(label, index)

        # scripts named or sourced
        for (_, variable, line), name in zip(self.lines, self.line_stage):
            index = [stage.name for stage in self.stages].index(name)
            for script in re.findall(r'[\w$()/.-]+\.tcl', line.split('=', 1)[-1]):
                for _ in range(5):
                    script = re.sub(r'\$\((\w+)\)', lambda match: self.values.get(match.group(1), match.group(0)), script)
                script = script.replace('$(PROJECT_ROOT)/', '')
                if named.get(script, index + 1) > index:
                    raise Missing(f'{script} of {variable}: not among the {name} inputs or earlier in stamps.py')
        for script, index in named.items():
            if script.endswith('.tcl'):
                for sourced in re.findall(r'source \$::env\(PROJECT_ROOT\)/(\S+\.tcl)', (ROOT / script).read_text()):
                    if named.get(sourced, index + 1) > index:
                        raise Missing(f'{sourced} sourced by {script}: not among its stage inputs or earlier in stamps.py')

        # every script accounted for
        staged = set(OUTSIDE)
        for _, stages in LEVELS.values():
            staged.update(pattern for stage in stages for pattern in stage.inputs)
        for path in sorted((ROOT / 'flow').rglob('*.tcl')):
            if str(path.relative_to(ROOT)) not in staged:
                raise Missing(f'{path.relative_to(ROOT)}: in no stage of stamps.py nor outside them')


def make_setting(setting):
    path, name = setting.split(':', 1)
    lines = (ROOT / path).read_text().splitlines()
    for index, line in enumerate(lines):
        if re.match(rf'{re.escape(name)}\s*[:?+]?=', line):
            return line.strip()

        # a recipe's NAME=value words
        if line.startswith(name + ':'):
            block = []
            for body in lines[index + 1:]:
                if not body.strip():
                    break
                block.append(body)
            return ' '.join(re.findall(r'\b[A-Z][A-Z0-9_]*=\S+', ' '.join(block)))
    raise Missing(f'{setting}: no such variable or target')


def newer(level, stage, stamp):
    moment = stamp.stat().st_mtime_ns
    return [name for name in stage.outputs
            if name not in stage.kept and level.output(name).stat().st_mtime_ns > moment]


def sync(level):
    level.check()

    # compare stamps in stage order
    previous = ('-', '-')
    kept = []
    reason = None
    for stage in level.stages:
        stamp = level.stamp(stage)
        missing = [name for name in stage.outputs if not level.output(name).exists()]
        if not stamp.exists():
            reason = 'no stamp'
        elif missing:
            reason = f'{missing[0]} missing'
        elif newer(level, stage, stamp):
            reason = f'{" ".join(newer(level, stage, stamp))} newer than its stamp'
        else:
            recorded = stamp.read_text().splitlines()
            try:
                items = level.items(stage, previous)
            except Missing as error:
                reason = f'{error} missing'
            else:
                if sha1('\n'.join(items).encode()) != recorded[0]:
                    labels = [item.split(' ', 1)[1] for item in sorted(set(items) ^ set(recorded[1:]))]
                    reason = ', '.join(dict.fromkeys(labels)) + ' changed'
        if reason:
            break
        previous = (stage.name, recorded[0])
        kept.append(stage)

    # touch in stage order
    files = []
    for stage in kept:
        files += [level.output(name) for name in stage.extras if level.output(name).exists()]
        files += [level.output(name) for name in stage.outputs] + [level.stamp(stage)]
    start = time.time_ns() - len(files) * STEP
    for index, path in enumerate(files):
        os.utime(path, ns=(start + index * STEP, start + index * STEP))
    moments = [path.stat().st_mtime_ns for path in files]
    if any(later <= earlier for earlier, later in zip(moments, moments[1:])):
        raise Missing(f'{level.work}: file times too coarse to keep the stage order')

    # the rest to stale/
    moved = 0
    for stage in level.stages[len(kept):]:
        for path in [level.output(name) for name in stage.outputs] + [level.stamp(stage)]:
            if path.exists():
                target = level.work / 'stale' / path.relative_to(level.work)
                target.parent.mkdir(parents=True, exist_ok=True)
                os.replace(path, target)
                moved += 1
    report = f'stamps: {level.name}: {len(kept)} of {len(level.stages)} stages kept'
    if reason:
        report += f'; {level.stages[len(kept)].name}: {reason}; {moved} files to stale/'
    print(report)


# a stage is stamped when its outputs are all there and, if it has a stamp,
# all of them are newer; one with only copies is stamped once
def record(level):
    level.check()
    previous = ('-', '-')
    stamped = []
    for stage in level.stages:
        stamp = level.stamp(stage)
        if not previous or not all(level.output(name).exists() for name in stage.outputs):
            previous = None
            continue
        compared = [name for name in stage.outputs if name not in stage.kept]
        if stamp.exists() and (not compared or len(newer(level, stage, stamp)) < len(compared)):
            previous = (stage.name, stamp.read_text().split('\n', 1)[0])
            continue
        items = level.items(stage, previous)
        digest = sha1('\n'.join(items).encode())
        stamp.parent.mkdir(parents=True, exist_ok=True)
        temporary = stamp.with_suffix('.new')
        temporary.write_text('\n'.join([digest] + items) + '\n')
        os.replace(temporary, stamp)
        previous = (stage.name, digest)
        stamped.append(stage.name)
    if stamped:
        print(f'stamps: {level.name}: stamped {" ".join(stamped)}')


if __name__ == '__main__':
    if len(sys.argv) != 4 or sys.argv[1] not in ('sync', 'record'):
        sys.exit('usage: stamps.py sync|record LEVEL WORK')
    try:
        level = Level(sys.argv[2], sys.argv[3])
        (sync if sys.argv[1] == 'sync' else record)(level)
    except (Missing, OSError) as error:
        sys.exit(f'stamps: {sys.argv[1]} {sys.argv[2]}: {error}')
