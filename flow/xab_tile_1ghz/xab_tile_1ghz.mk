# 1 GHz tile build stages
