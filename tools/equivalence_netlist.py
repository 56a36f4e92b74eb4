import argparse
import re
import sys


def token(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def instance_pattern(name):
    return re.compile(r'^(\s*\w+\s+)' + re.escape(token(name).rstrip()) + r'(\s*\()', re.M)


def fail(message):
    sys.exit(f'{sys.argv[0]}: {message}')


parser = argparse.ArgumentParser()
parser.add_argument('--top', required=True)
parser.add_argument('--remove-output', action='append', default=[], metavar='PORT')
parser.add_argument('--names', metavar='FILE', help='lines of a flop instance and the RTL register that it holds')
parser.add_argument('--registers', metavar='FILE', help="synthesis's register record")
parser.add_argument('--swap', nargs=3, metavar=('INSTANCE', 'PIN', 'PIN'))
parser.add_argument('netlist')
parser.add_argument('output')
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# OUTPUTS LEFT OUT
for port in arguments.remove_output:
    text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', text)
    if count != 1:
        fail(f'output {port} declared {count} times')
    header = re.search(r'(module\s+' + re.escape(arguments.top) + r'\s*\()([^;]*?)\);', text)
    ports = re.sub(r',?\s*\b' + re.escape(port) + r'\b', '', header.group(2))
    text = text[:header.start(2)] + ports + text[header.end(2):]

# FLOPS NAMED AFTER THEIR REGISTERS
# A spare flop that an ECO turned into an RTL register takes the name that synthesis gives that register,
# because the checker pairs registers by name and otherwise has to search for a partner. On the final layout
# of run r19 that search took 12 minutes on four threads and ended undecided after 49 on eight.
if arguments.names:
    synthesized = {}
    for line in open(arguments.registers):
        fields = line.rstrip('\n').split('\t')
        if len(fields) > 2 and fields[1] == 'kept':
            synthesized[fields[0]] = fields[2]
    for line in open(arguments.names):
        if not line.strip():
            continue
        instance, register = line.split()
        if register not in synthesized:
            fail(f'{register} is no kept register of {arguments.registers}')
        name = synthesized[register]
        if instance_pattern(name).search(text):
            fail(f'{name} is already an instance of the netlist')
        text, count = instance_pattern(instance).subn(lambda m: m.group(1) + token(name) + m.group(2), text)
        if count != 1:
            fail(f'instance {instance} found {count} times')

# BAD INPUT
if arguments.swap:
    instance, first, second = arguments.swap
    found = instance_pattern(instance).search(text)
    if not found:
        fail(f'instance {instance} not found')
    end = text.index(');', found.end())
    body = text[found.end():end]
    nets = dict(re.findall(r'\.(\w+)\s*\(([^()]*)\)', body))
    if first not in nets or second not in nets:
        fail(f'{instance} lacks pin {first} or {second}')
    body = re.sub(r'\.(' + first + '|' + second + r')\s*\(([^()]*)\)',
                  lambda m: f'.{m.group(1)}({nets[second] if m.group(1) == first else nets[first]})', body)
    text = text[:found.end()] + body + text[end:]

open(arguments.output, 'w').write(text)
