import re, sys, os
def grab(path, pat, group=1, allm=False):
    try: t = open(path).read()
    except FileNotFoundError: return None
    m = re.findall(pat, t, re.M)
    if not m: return None
    return m if allm else m[0]
def figures(flow, meas, power):
    f = {}
    f['gpl hpwl before scan (um)'] = grab(f'{flow}/logs/global_place.log', r'GPL-1018\] Final HPWL \(um\): ([0-9.]+)', allm=True)
    f['gpl route estimate top 1%'] = grab(f'{flow}/logs/global_place.log', r'GPL-0047\] Routing estimate: top 1% at ([0-9.]+)', allm=True)
    for st in ['gpl', 'place', 'cts', 'grt']:
        fig = f'{meas}/figures_{st}.txt'
        f[f'{st} hpwl all'] = grab(fig, r'hpwl all nets (\d+)')
        f[f'{st} hpwl broadcast'] = grab(fig, r'hpwl broadcast (\d+)')
        f[f'{st} hpwl gram'] = grab(fig, r'hpwl gram read data (\d+)')
        f[f'{st} slow setup (measure)'] = grab(fig, r'slow setup worst slack (\S+)')
    f['grt routed broadcast'] = grab(f'{meas}/figures_grt.txt', r'routed broadcast (\d+)')
    f['grt routed gram'] = grab(f'{meas}/figures_grt.txt', r'routed gram (\d+)')
    for st, rep in [('cts', 'cts'), ('grt', 'global_route')]:
        s = f'{flow}/reports/{rep}_summary.txt'
        f[f'{st} slow setup wns'] = grab(s, r'slow setup worst slack (\S+)')
        f[f'{st} setup tns'] = grab(s, r'setup wns \S+ tns (\S+)')
        f[f'{st} hold wns'] = grab(s, r'^hold wns (\S+)')
        f[f'{st} area'] = grab(s, r'Design area (\d+)')
    f['cts clock buffers'] = grab(f'{flow}/logs/cts.log', r'CTS-0018\]\s+Created (\d+) clock buffers', allm=True)
    f['cts latency clk'] = grab(f'{flow}/logs/cts.log', r'CTS-0901\]\s+Latency (\S+ - \S+) ps, skew (\S+) ps', allm=True)
    f['grt slow latency'] = grab(f'{flow}/reports/global_route_summary.txt', r'^\s*([0-9.]+)\s+([0-9.]+)\s+latency', allm=True)
    f['grt total wirelength'] = grab(f'{flow}/logs/global_route.log', r'GRT-0018\] Total wirelength: (\d+)', allm=True)
    f['grt overflow'] = grab(f'{flow}/logs/global_route.log', r'GRT-9038\] (Overflow[^\n]*)', allm=True)
    f['grt tightest'] = grab(f'{flow}/logs/global_route.log', r'GRT-9011\] (Tightest[^\n]*)')
    f['grt usage'] = grab(f'{flow}/logs/global_route.log', r'^Total\s+\d+\s+\d+\s+(\S+%)', allm=True)
    if power:
        f['power ratio'] = open(f'{power}/power_ratio.txt').read().strip() if os.path.exists(f'{power}/power_ratio.txt') else None
        for w in ['full_load', 'idle']:
            f[f'power {w} total'] = grab(f'{power}/{w}_power.txt', r'^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)')
            f[f'power {w} macro'] = grab(f'{power}/{w}_power.txt', r'^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)')
            f[f'power {w} clock'] = grab(f'{power}/{w}_power.txt', r'^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)')
    return f
name, flow, meas, power = sys.argv[1:5]
for k, v in figures(flow, meas, power if power != '-' else None).items():
    print(f'{name:9s} {k:32s} {v}')
