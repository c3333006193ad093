# ============================================================================
# checkout_path.py : file names as records and reports print them
# ============================================================================

import os

KIT_ROOTS = ('FLOW_HOME', 'PDK_ROOT')


def shown(path):
    # Make runs every script from the checkout, so its folder is the checkout
    checkout = os.getcwd()
    absolute = os.path.abspath(path)
    for variable in KIT_ROOTS:
        root = os.environ.get(variable)
        if root and absolute.startswith(os.path.abspath(root) + '/'):
            return f'${variable}' + absolute[len(os.path.abspath(root)):]
    for name in (absolute, os.path.realpath(path)):
        if name.startswith(checkout + '/'):
            return name[len(checkout) + 1:]

    # A build folder that links elsewhere is named through its link
    build = os.path.realpath(os.path.join(checkout, 'build'))
    for name in (absolute, os.path.realpath(path)):
        if name.startswith(build + '/'):
            return 'build/' + name[len(build) + 1:]
    raise ValueError(f'{path} lies outside the checkout and its build folder')
