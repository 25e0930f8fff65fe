# deliberate test fault helpers: read and rewrite cell instances of the flat netlist in place
import re
import sys

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def fail(message):
    sys.exit("%s: %s" % (sys.argv[0].rsplit("/", 1)[-1].removesuffix(".py"), message))


class Instance:
    def __init__(self, index, cell, name, pins):
        self.index = index
        self.cell = cell
        self.name = name.strip().lstrip("\\")
        self.pins = pins

    def net(self, pin):
        return self.pins[pin].strip()


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail("cannot read %s: %s" % (path, error))
        self.statements = text.split(";")
        self.instances = []
        for index, statement in enumerate(self.statements):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = {pin: expression for pin, expression in PIN.findall(match.group(3))}
            self.instances.append(Instance(index, match.group(1), match.group(2), pins))
        if not self.instances:
            fail("no cell instances in %s" % path)

    def find(self, pattern):
        found = [instance for instance in self.instances if re.fullmatch(pattern, instance.name)]
        if len(found) != 1:
            fail("%d instances match %s in %s, not one" % (len(found), pattern, self.path))
        return found[0]

    def connections(self, net, exclude=None):
        return [(instance, pin) for instance in self.instances if instance is not exclude
                for pin, expression in instance.pins.items() if expression.strip() == net]

    # the expression is written as read, so an escaped name keeps the space that ends it
    def connect(self, instance, pin, expression):
        statement = self.statements[instance.index]
        pattern = re.compile(r"\.%s\s*\([^()]*\)" % pin)
        if not pattern.search(statement):
            fail("%s has no pin %s" % (instance.name, pin))
        self.statements[instance.index] = pattern.sub(lambda _: ".%s(%s)" % (pin, expression), statement, count=1)
        instance.pins[pin] = expression

    def remove(self, instance):
        self.statements[instance.index] = None
        self.instances.remove(instance)

    def write(self):
        with open(self.path, "w") as handle:
            handle.write(";".join(statement for statement in self.statements if statement is not None))
