# Metal-only changes of the partition, on its kit-updated layout

# Revision 1
set_revision 1

