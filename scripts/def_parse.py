import os
import re

SECTIONS = ('PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTMASKSHIFT',
            'COMPONENTS', 'PINS', 'PINPROPERTIES', 'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'NETS',
            'SCANCHAINS', 'GROUPS', 'BEGINEXT')


class DefError(Exception):
    pass


def statements(path, wanted):
    """Yield (section, line, words) for each statement of the wanted sections and of the top level.

    A file that ends early, a section left open, or a section whose item count differs from its header
    raises DefError."""
    if not os.path.isfile(path):
        raise DefError(f'{path}: no such file')
    section = None
    declared = 0
    items = 0
    words = []
    start = 0
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            if finished:
                raise DefError(f'{path}:{number}: text after END DESIGN')
            if not words:
                start = number
                head = text.split(None, 2)
                if section is None and head[0] in SECTIONS:
                    section = head[0]
                    declared = int(head[1]) if len(head) > 1 and head[1].isdigit() else None
                    items = 0
                    continue
                if head[0] == 'END':
                    if section is not None and head[1:2] == [section]:
                        if declared is not None and items != declared:
                            raise DefError(f'{path}:{number}: {section} holds {items} items, its header says {declared}')
                        section = None
                        continue
                    if section is None and head[1:2] == ['DESIGN']:
                        finished = True
                        continue
                    raise DefError(f'{path}:{number}: unexpected {text}')
            if section is not None and section not in wanted:
                if not words and text.startswith('-'):
                    items += 1
                words = [] if text.endswith(';') else ['skipped']
                continue
            words.extend(text.split())
            if words[-1].endswith(';'):
                if words[-1] == ';':
                    words.pop()
                else:
                    words[-1] = words[-1][:-1]
                if section is not None and words and words[0] == '-':
                    items += 1
                yield section, start, words
                words = []
    if not finished:
        raise DefError(f'{path}: ends before END DESIGN' + (f' inside {section}' if section else ''))


def options(words, line, known):
    """Split the words after a '-' item's fixed fields into (keyword, arguments) pairs at each '+'.

    Every keyword must be in known."""
    result = []
    for word in words:
        if word == '+':
            result.append(None)
        elif not result:
            raise DefError(f'line {line}: {word} outside an option')
        elif result[-1] is None:
            if word not in known:
                raise DefError(f'line {line}: unknown option + {word}')
            result[-1] = (word, [])
        else:
            result[-1][1].append(word)
    if result and result[-1] is None:
        raise DefError(f'line {line}: empty option')
    return result


def point(words, index, line):
    """The point ( x y ) that starts at words[index], as integers, and the index after it."""
    if words[index:index + 1] != ['('] or words[index + 3:index + 4] != [')']:
        raise DefError(f'line {line}: point expected at {" ".join(words[index:index + 4])}')
    try:
        return (int(words[index + 1]), int(words[index + 2])), index + 4
    except ValueError:
        raise DefError(f'line {line}: bad point {" ".join(words[index:index + 4])}') from None


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)
