# function  first cell and its pins                               second cell and its pins
A2O1A1I     AO21x1    A1=A1 A2=A2 B=B                               / NAND2xp5  A=mid B=C
AOI222      AO222x2   A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2           / INVx1     A=mid
AOI311      AO31x2    A1=A1 A2=A2 A3=A3 B=B                         / NOR2xp67  A=mid B=C
AOI321      AO32x1    A1=A1 A2=A2 A3=A3 B1=B1 B2=B2                 / INVx1     A=mid
AOI32       AO32x1    A1=A1 A2=A2 A3=A3 B1=B1 B2=B2                 / INVx1     A=mid
AOI331      AO33x2    A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3           / NOR2xp67  A=mid B=C1
AOI332      AO332x1   A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 / INVx1   A=mid
AOI333      AO333x1   A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3 / INVx1 A=mid
AOI33       AO33x2    A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3           / INVx1     A=mid
OAI222      OA222x2   A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2           / INVx1     A=mid
OAI311      OR3x1     A=A1 B=A2 C=A3                                / NAND3x1   A=mid B=B1 C=C1
OAI321      OR3x1     A=A1 B=A2 C=A3                                / OAI211xp5 A1=B1 A2=B2 B=mid C=C
OAI322      OR3x1     A=A1 B=A2 C=A3                                / OAI221xp5 A1=B1 A2=C1 B1=B2 B2=C2 C=mid
OAI32       OR3x1     A=A1 B=A2 C=A3                                / OAI21xp5  A1=B1 A2=B2 B=mid
OAI331      OA331x1   A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1     / INVx1     A=mid
OAI332      OA332x1   A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 / INVx1   A=mid
OAI333      OA333x1   A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3 / INVx1 A=mid
OAI33       OA33x2    A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3           / INVx1     A=mid
