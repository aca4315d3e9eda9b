# deliberate test bug: shared functions of the fault scripts that move pins
# between nets in a copy of a final DEF
import os
import re


class Design:
    def __init__(self, path):
        self.text = open(path).read()
        start = re.search(r'^NETS\s+\d+\s*;', self.text, re.M)
        end = self.text.find('\nEND NETS', start.end()) if start else -1
        if end < 0:
            raise SystemExit(f'fault: no NETS section in {path}')
        self.nets = {}
        self.order = []
        position = start.end()
        for statement in self.text[position:end].split(';'):
            words = statement.split()
            if len(words) >= 2 and words[0] == '-':
                self.nets[words[1]] = statement
                self.order.append(words[1])
        self.span = (start.end(), end)

    def pins(self, net):
        head = self.nets[net].partition('+')[0]
        return re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)

    def net_of(self, instance, pin):
        for net in self.order:
            if (instance, pin) in self.pins(net):
                return net
        return None

    def detach(self, instance, pin):
        net = self.net_of(instance, pin)
        if net is None:
            raise SystemExit(f'fault: {instance} {pin} is on no net')
        pattern = rf'\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*'
        self.nets[net] = re.sub(pattern, '', self.nets[net], count=1)
        return net

    def attach(self, instance, pin, net):
        self.nets[net] = re.sub(rf'(-\s+{re.escape(net)}\s)', rf'\g<1>( {instance} {pin} ) ',
                                self.nets[net], count=1)

    def write(self, path):
        statements = []
        for statement in self.text[self.span[0]:self.span[1]].split(';'):
            words = statement.split()
            if len(words) >= 2 and words[0] == '-':
                statement = self.nets[words[1]]
            statements.append(statement)
        os.makedirs(os.path.dirname(path) or '.', exist_ok=True)
        with open(path, 'w') as file:
            file.write(self.text[:self.span[0]] + ';'.join(statements) + self.text[self.span[1]:])


# a signal net between two cells that are no spares
def signal_net(design, avoid=()):
    for net in design.order:
        pins = design.pins(net)
        if len(pins) >= 2 and net not in avoid and not re.search(r'\+\s*USE\s+(CLOCK|POWER|GROUND)', design.nets[net]) \
                and all(instance != 'PIN' and not instance.startswith('spare_') for instance, _ in pins):
            return net
    raise SystemExit('fault: no signal net between two cells')
