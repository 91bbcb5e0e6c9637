#!/usr/bin/env python3
"""Design description of the ECO revision: design.json with its sources moved to the patched copies."""
import argparse
import json

COPIED = ('rtl/', 'model/', 'tb/', 'sim/')


def moved(path, folder):
    return f'{folder}/{path}' if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help='the base revision design.json')
    parser.add_argument('folder', help='folder that holds the patched copies of rtl/, model/, tb/ and sim/')
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design['files'] = [moved(path, args.folder) for path in design['files']]
    design['model'] = moved(design['model'], args.folder)
    design['bench']['files'] = [moved(path, args.folder) for path in design['bench']['files']]
    print(json.dumps(design, indent=2))


if __name__ == '__main__':
    main()
