"""Made-up sign-off output folders of both levels for the IR sum check, one folder a case, each with
the words of the failure that the case must cause in its file expect ("pass" for the one that must pass)."""
import json
import os
import sys

cases = sys.argv[1]
supply = 0.7


def report(drops, ran=True, verdict='FAIL', figures=None):
    """A report.json as sign-off writes it, with an ir item for each rail's drop in percent."""
    items = [{'name': f'drop/{net}', 'status': 'pass' if drop <= 1.5 else 'fail',
              'text': f'{drop:.5g} % (at most 1.5), {drop * supply * 10:.3g} mV at u_cell (10, 20)'}
             for net, drop in drops.items()]
    checks = {'ir': {'status': 'pass', 'seconds': 1.0, 'items': items, 'figures': {}, 'notes': []}} if ran else {}
    return {'version': '1.6d', 'verdict': verdict, 'not_run': [] if ran else ['ir'], 'figures': figures or {},
            'checks': checks, 'inputs': {}}


def write(case, level, content=None, voltages=None, expect=None):
    folder = os.path.join(cases, case, level)
    os.makedirs(folder, exist_ok=True)
    if content is not None:
        with open(os.path.join(folder, 'report.json'), 'w') as stream:
            json.dump(content, stream, indent=1)
    for net, volts in (voltages or {}).items():
        os.makedirs(os.path.join(folder, 'ir'), exist_ok=True)
        with open(os.path.join(folder, 'ir', f'{net}.voltage.csv'), 'w') as stream:
            stream.write('Instance,Terminal,Layer,X location,Y location,Voltage\n')
            stream.writelines(f'u_cell{index},VDD,M1,1.0,2.0,{volt}\n' for index, volt in enumerate(volts))
    if expect is not None:
        with open(os.path.join(cases, case, 'expect'), 'w') as stream:
            stream.write(expect + '\n')


# Power figures: each engine 60 mW, and the top charging its eight engines with that
engine = {'power_mw': 60.0}
top = {'power_mw': 500.0, 'macro_power_mw': 480.0}

# Both levels within their shares: must pass
write('within_limit', 'strip_engine', report({'VDD': 1.2, 'VSS': 1.0}, figures=engine))
write('within_limit', 'ink_split', report({'VDD': 1.1, 'VSS': 0.9}, figures=top), expect='pass')

# No report of the top yet
write('top_not_run', 'strip_engine', report({'VDD': 1.2, 'VSS': 1.0}, figures=engine))
write('top_not_run', 'ink_split', expect='no sign-off report')

# A partial run that left the ir check out
write('ir_left_out', 'strip_engine', report({'VDD': 1.2, 'VSS': 1.0}, figures=engine))
write('ir_left_out', 'ink_split', report({}, ran=False, verdict='PARTIAL'), expect='the ir check did not run')

# Each level within 2% but VDD over 3% in all
write('sum_over', 'strip_engine', report({'VDD': 1.8, 'VSS': 1.0}, figures=engine))
write('sum_over', 'ink_split', report({'VDD': 1.6, 'VSS': 0.9}, figures=top), expect='VDD: .* = 3.40%')

# The engine's report judged a DEF that has changed since
stale = report({'VDD': 0.4, 'VSS': 0.4}, figures=engine)
layout = os.path.join(cases, 'stale_layout', 'strip_engine', 'final.def')
stale['inputs'] = {layout: '0' * 64}
write('stale_layout', 'strip_engine', stale)
with open(layout, 'w') as stream:
    stream.write('DESIGN strip_engine ;\n')
write('stale_layout', 'ink_split', report({'VDD': 0.5, 'VSS': 0.4}, figures=top), expect='older than the layout')

# The engine's figures only as voltages: VSS rises 25 mV (3.6%)
write('voltages_over', 'strip_engine', report({}, ran=True, verdict='FAIL', figures=engine),
      voltages={'VDD': [0.695, 0.69], 'VSS': [0.005, 0.025]})
write('voltages_over', 'ink_split', report({'VDD': 0.5, 'VSS': 0.4}, figures=top), expect='VSS: .* = 3.97%')
# The top drawing only the engines' memories (8 x 27 mW), not their whole power
write('engine_power_short', 'strip_engine', report({'VDD': 0.4, 'VSS': 0.4}, figures=engine))
write('engine_power_short', 'ink_split', report({'VDD': 0.5, 'VSS': 0.4}, figures={'macro_power_mw': 216.0}),
      expect='engine power: .* 216.0 mW')

# The top's report without its macro power
write('engine_power_missing', 'strip_engine', report({'VDD': 0.4, 'VSS': 0.4}, figures=engine))
write('engine_power_missing', 'ink_split', report({'VDD': 0.5, 'VSS': 0.4}), expect='no macro_power_mw figure')
print(f'IR cases in {cases}')
