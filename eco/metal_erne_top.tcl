# Metal-only changes of the top, on its kit-updated layout

# Revision 1
set_revision 1

