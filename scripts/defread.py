import glob
import os
import re


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def kit_lefs():
    lef_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    return sorted(glob.glob(os.path.join(lef_dir, 'asap7sc7p5t_28_*_1x_*.lef'))) + \
        [os.path.join(lef_dir, 'fakeram_256x64.lef')]


def sections(path):
    """Yield (section, statement) for each statement of a DEF, split at semicolons."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith('#'):
                continue
            words = stripped.split()
            if section is None and words[0] in ('COMPONENTS', 'PINS', 'REGIONS', 'BLOCKAGES', 'NETS',
                                                  'SPECIALNETS', 'GROUPS', 'VIAS'):
                section = words[0]
                continue
            if section and words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                buffer = []
                continue
            buffer.append(stripped)
            if stripped.endswith(';'):
                yield section, ' '.join(buffer)
                buffer = []


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.blockages = []
        self.special = []
        self.nets = {}
        self.routes = []
        sizes = lef_sizes(kit_lefs())
        point = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)')
        for section, statement in sections(path):
            words = statement.split()
            if section is None:
                if words[0] == 'UNITS':
                    self.units = float(words[3])
                elif words[0] == 'DIEAREA':
                    points = [tuple(map(int, p)) for p in point.findall(statement)]
                    self.die = (points[0][0], points[0][1], points[1][0], points[1][1])
                elif words[0] == 'ROW':
                    x, y = int(words[3]), int(words[4])
                    count_x, step_x = int(words[7]), int(words[11])
                    self.rows.append((x, y, x + count_x * step_x))
                elif words[0] == 'TRACKS':
                    layer = words[words.index('LAYER') + 1]
                    self.tracks[(layer, words[1])] = (int(words[2]), int(words[4]), int(words[6]))
            elif section == 'COMPONENTS' and words[0] == '-':
                name, master = words[1], words[2]
                status = None
                place = None
                for key in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                    if '+ ' + key in statement:
                        status = key
                        index = words.index(key)
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                region = words[words.index('REGION') + 1] if 'REGION' in words else None
                width, height = sizes.get(master, (0.0, 0.0))
                self.components[name] = dict(master=master, status=status, place=place, region=region,
                                             width=width, height=height)
            elif section == 'PINS' and words[0] == '-':
                name = words[1]
                layers = re.findall(r'LAYER (\S+)', statement)
                placed = re.search(r'\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
                location = (int(placed.group(2)), int(placed.group(3))) if placed else None
                self.pins[name] = dict(layers=layers, location=location)
            elif section == 'REGIONS' and words[0] == '-':
                points = [tuple(map(int, p)) for p in point.findall(statement)]
                boxes = [(points[i][0], points[i][1], points[i + 1][0], points[i + 1][1])
                         for i in range(0, len(points) - 1, 2)]
                self.regions[words[1]] = boxes
            elif section == 'BLOCKAGES' and words[0] == '-':
                points = [tuple(map(int, p)) for p in point.findall(statement)]
                kind = 'PLACEMENT' if words[1] == 'PLACEMENT' else words[words.index('LAYER') + 1]
                self.blockages.append((kind, points[0][0], points[0][1], points[1][0], points[1][1]))
            elif section == 'NETS' and words[0] == '-':
                self.nets[words[1]] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0])
                for match in re.finditer(r'(?:ROUTED|NEW)\s+(M\d+)', statement):
                    self.routes.append((words[1], match.group(1)))
            elif section == 'SPECIALNETS':
                net = words[1] if words[0] == '-' else None
                for match in re.finditer(r'(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+ SHAPE \S+\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)'
                                         r'(?:\s+-?\d+)?\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', statement):
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == '*' else int(match.group(5))
                    y2 = y1 if match.group(6) == '*' else int(match.group(6))
                    half = width // 2
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    self.special.append((layer, box))

    def um(self, value):
        return value / self.units

    def outline(self, name):
        """Box of a placed component in DEF units."""
        component = self.components[name]
        x, y, orient = component['place']
        width = round(component['width'] * self.units)
        height = round(component['height'] * self.units)
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (x, y, x + width, y + height)
