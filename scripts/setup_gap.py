import argparse
import sys

parser = argparse.ArgumentParser(description='setup slack of the flow against sign-off, by endpoint')
parser.add_argument('--flow', required=True, help='slack and endpoint per line, tab separated')
parser.add_argument('--signoff', required=True, help="sign-off's sta.tsv of the mode and corner")
parser.add_argument('--margin', type=float, required=True, help='SETUP_SLACK_MARGIN in ns')
parser.add_argument('--count', type=int, default=200)
parser.add_argument('--window', type=float, default=0.3)
args = parser.parse_args()

flow = {}
for line in open(args.flow):
    slack, end = line.rstrip('\n').split('\t')[:2]
    flow.setdefault(end, float(slack))
signoff = {}
for line in open(args.signoff):
    fields = line.rstrip('\n').split('\t')
    if fields[:3] == ['slack', 'max', 'setup']:
        signoff.setdefault(fields[5], float(fields[4]))

worst = sorted(signoff, key=signoff.get)[:args.count]
missing = [end for end in worst if end not in flow]
if missing:
    print(f'setup_gap: FAIL ({len(missing)} of sign-off\'s ends not in the flow, first {missing[0]})')
    sys.exit(1)

gaps = {end: flow[end] - signoff[end] for end in worst}
ordered = sorted(gaps.values())
near = [end for end in worst if signoff[end] <= signoff[worst[0]] + args.window]
largest = max(near, key=gaps.get)
print(f'flow worst {min(flow.values()):+.3f} ns, sign-off worst {signoff[worst[0]]:+.3f} ns')
print('gap over the worst {} ends: min {:+.3f}, median {:+.3f}, mean {:+.3f}, max {:+.3f} ns'.format(
    len(ordered), ordered[0], ordered[len(ordered) // 2], sum(ordered) / len(ordered), ordered[-1]))
print(f'{"flow":>8} {"sign-off":>8} {"gap":>8}  endpoint')
for end in worst[:10]:
    print(f'{flow[end]:+8.3f} {signoff[end]:+8.3f} {gaps[end]:+8.3f}  {end}')
print(f'largest gap within {args.window} ns of the worst: {gaps[largest]:+.3f} ns ({len(near)} ends), at {largest}')
if gaps[largest] > args.margin:
    print(f'setup_gap: FAIL (gap {gaps[largest]:.3f} ns over the margin of {args.margin} ns)')
    sys.exit(1)
print(f'setup_gap: PASS (margin {args.margin} ns)')
