# 1 GHz slice build stages
